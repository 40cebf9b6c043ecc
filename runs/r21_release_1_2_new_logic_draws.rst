Mutation draws into the release 1.2 logic
=========================================

Release 1.2 adds the four ``CLIP_SEEN`` registers, their set and W1C clear, the
``STATUS`` bits [11:8] that read them and the revision field 0x03. The change
asks that the mutation check's draws put at least three mutants into that
logic, and the 22 draws of runs r18 and r20 (seeds 1 to 22) put one there.
Run r21 made 19 more draws on the signed-off 1.2 testbench, with seeds 23 to 41.

Each draw ran as ``signoff run signoff/linsang_ceq_1_2.toml --only mutants
--seed N -j 3`` with its own ``--out``, four at a time, in a clean clone of
commit 0a09d7f (the files of tag v1.2 and a README line) with an empty build
folder, between 03:22 and 04:38. No file of the design, testbench or
mutation settings was changed. A mutant counts as new logic when its place is
a line that the 1.2 RTL patch adds or changes (the ``seen`` register and its
set and clear, the ``STATUS`` concatenation and read value, and the ID value).
Mutants in the ``CLIP_COUNT`` logic of release 1.1 that the new registers
share (``increment``, the count's clear) are not counted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules (of 30)
     - Control (of 20)
     - Time (s)
     - New logic
   * - 23
     - 27
     - 18
     - 786
     - none
   * - 24
     - 27
     - 15
     - 963
     - none
   * - 25
     - 26
     - 16
     - 927
     - none
   * - 26
     - **22**
     - 16
     - 1,323
     - none
   * - 27
     - **23**
     - 15
     - 933
     - none
   * - 28
     - 28
     - 17
     - 824
     - none
   * - 29
     - **25**
     - 14
     - 1,105
     - none
   * - 30
     - **24**
     - 16
     - 1,053
     - none
   * - 31
     - 30
     - 18
     - 593
     - none
   * - 32
     - **22**
     - 16
     - 1,082
     - none
   * - 33
     - 30
     - 19
     - 556
     - none
   * - 34
     - **23**
     - 15
     - 1,273
     - none
   * - 35
     - 28
     - 20
     - 668
     - number 29
   * - 36
     - 28
     - 15
     - 938
     - none
   * - 37
     - **24**
     - 19
     - 936
     - number 32
   * - 38
     - 27
     - 16
     - 891
     - none
   * - 39
     - 28
     - 16
     - 837
     - none
   * - 40
     - 28
     - 17
     - 693
     - none
   * - 41
     - 26
     - 18
     - 756
     - none

Over the 41 draws of the 1.2 testbench three mutants fell into the new logic,
and each was caught:

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Draw
     - Change, as the check prints it
     - Verdict
   * - 6, 29
     - all modules
     - ``ceq_regs.sv:644: u_regs.cmd_wdata[8] stuck at 0 in 'write_status &
       cmd_wdata[8 + cs]', in the logic of u_regs.g_clip_count[0].seen``
     - caught by clip_count (run r18)
   * - 35, 29
     - all modules
     - ``ceq_regs.sv:639: u_regs.g_clip_count[3].seen is never reset``
     - caught by reset_all, from a random start state
   * - 37, 32
     - all modules
     - ``ceq_regs.sv:639: u_regs.g_clip_count[0].seen stuck at 1``
     - caught by reset_all, from a random start state

The shared ``CLIP_COUNT`` logic drew six more mutants in these draws (seed 23
number 109, seed 25 numbers 16 and 97, seed 26 numbers 2, 27 and 91), all
caught by clip_count or regs.

Other figures
-------------

Seven of the 19 draws miss the 85% bar over all modules (seeds 26, 27, 29,
30, 32, 34 and 37, with 22 to 25 of 30), and every draw meets the control
bar. These survivors were not analysed here. The sign-off's own draw (27 of
30, 19 of 20 in run r20) is unchanged, and the draws with seeds 1 to 8 are
repeated on the next release's testbench in run r23.
