First synthesis at 32 taps
==========================

The first synthesis of the integrated RTL, at the slow corner with the
function-mode constraints, gave 145,675 cells and 22,094 registers, with
2.31 mm2 of standard cells beside 0.584 mm2 of macros. That is 39% over the
105,000 cells of the plan. The filter array held 105,924 cells, and a separate
synthesis of one correlator slice gave 8,176 cells, of which about 7,500 were
the 32 parallel 21-bit accumulate adders. The 128 correlators alone were
therefore about 65,000 cells.

.. code-block:: text

   instance                cells registers  cell_area_um2
   u_filter_array         105924     11130      1497593.9
   u_nlms                  31290      7742       603784.2
   total                  145675     22094      2309897.3

Lowering ``TAPS`` was not taken. The four weight banks each serve two of the
``TAPS/4`` tiles, so any smaller value leaves a bank without a tile, and the
excess lay in the correlators' structure rather than in their number. Each slice
now steps its 16 correlators through one shared complex accumulate datapath
during active cycles 0 to 15, while the tap lines hold, with a clock gate per
accumulator and the readout timing unchanged. The chip-level behaviour is the
same, and all twelve bench runs pass on the change.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Cell area (mm2)
   * - parallel correlators
     - 145,675
     - 22,094
     - 2.310
   * - serial correlators, array pipelined, output stage input register
     - 100,679
     - 23,572
     - 1.910

``TAPS`` stays at 32, the largest accepted value, and the one nearest 105,000
cells among those that keep all four banks in use. Area per unit after the change
is in build/synth/reports/modules.rpt of any run (``make synth``).
