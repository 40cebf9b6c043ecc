Skew schedule
=============

clk_core enters linsang_ceq at the centre of the south edge and drives a placed
trunk, from which the register tree hangs. Most clk_core registers, the base
registers, are balanced to one insertion. Three groups of sinks are clocked
apart from them on purpose, and each offset is measured from the mean insertion
of the base registers. The structure and its budget are set in the
specification, section Clock structure and skew schedule.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Planned offset
     - Clocking
   * - base registers
     - every clk_core register outside the groups below
     - 0 (reference)
     - register tree below the trunk
   * - SRAM clock pins
     - the 10 macros (four sample rings, four weight banks, two code buffers)
     - -0.70 ns
     - a branch of their own, taken off the trunk ahead of the register tree
   * - correlator accumulators
     - 128 groups of 42 registers, each behind its correlator's accumulator
       clock gate in the tap correlator slices
     - +0.25 ns
     - a delay buffer after each clock gate
   * - CMAC accumulators
     - 8 groups, each behind its filter tile's accumulator clock gate (464
       registers in the final netlist)
     - +0.25 ns
     - a delay buffer after each clock gate

The early SRAM clock gives the macros' read path about 1 ns of slack and eases
their input hold. Address and write data pay for it in setup, and keep about
4 ns for logic and wire. The accumulators close a loop within one cycle (the
tap correlators accumulate in one cycle), so a late clock gives the path into
each accumulator the offset. The path out of the group, a short snapshot or
chain path, gives it up.

Hold moves with the offsets: onto the paths into a late group and out of an
early one, and in scan shift onto the scan paths that cross a group boundary.
Each scan chain therefore enters and leaves each group once.

Limits
------

Each SRAM clock pin and each accumulator group (the registers behind one clock
gate) must lie within 150 ps of its planned offset, and so must the mean of
each kind. Every clk_core sink must arrive by 3.0 ns, and the port registers
between 2.5 and 3.0 ns, at the slow corner. The spread of a group about its own
mean (0.10 ns for the SRAM clock pins, 0.15 ns for the accumulators) and the
base registers' range of 2.15 to 2.75 ns are the plan's budgets, not limits.

Measurement
-----------

The insertion of a sink is its clock arrival in mode ``func`` at the slow corner
(1.08 V, 125 C), midway between the early and the late arrival, with the
constraints' 5% early and late derates, on a fresh extraction of the final
layout with the kit's extraction rules and every capacitance 12% above nominal.
This is the reading by which the port budgets count from the mean clock arrival.
The clock report (``make clock-report``) writes the table, and
``make skew-schedule`` copies it beside this document.

Achieved
--------

.. the sentence below names the run whose final layout wrote the table, and
   changes with it

The table below was written by the clock report on the final layout of run r20,
the release run of 1.2, the metal-only change on the 1.1 layout. Its four new
flip-flops are base registers on ungated leaves and arrive at 2.476 to
2.696 ns.

On that layout the base registers have a mean insertion of 2.497 ns, and every
offset lies within 150 ps of its plan. The SRAM clock pins sit at most 0.054 ns
from plan, the correlator gate groups at most 0.119 ns and the CMAC gate groups
at most 0.095 ns. The 65 registers that the ECO of release 1.1 added are base
registers, hung on nine new leaf buffers of the register tree. The latest sink
is the port register ``u_out_stage.read_ptr[3]`` at 2.948 ns, 66 ps later than
in release 1.0 because its parent clock net now also drives a new leaf buffer,
and the port registers arrive at 2.652 to 2.948 ns, so the requirements on
every sink (3.0 ns) and on the port registers (2.5 to 3.0 ns) hold in this
reading.

.. include:: skew_schedule_table.rst
