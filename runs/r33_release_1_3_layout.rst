Release 1.3 laid out from the RTL
=================================

Release 1.3 repairs eight faults at the ports of release 1.2 (design review,
F1 to F8). The repairs reach the sample FIFO, the rings' loads, the frame
sequencer, the code buffer, the register port and the NLMS engine, and their
RTL differs from the 1.2 netlist in far more than the spare cells of the 1.2
layout could carry, so release 1.3 is a new layout of rtl/. rtl/ first took the
1.2 copy (the frozen 1.0 files with the patches of eco/release_1_1,
eco/release_1_2 and, for the testbench, eco/release_1_3; commit 0ddeee5), and
the flow's stages, unchanged since release 1.0, were run on it before any
repair, to see whether they still close a netlist that now holds the
saturation counts and ``CLIP_SEEN`` from synthesis.

Layout of the 1.2 design
------------------------

``make final`` on the folded 1.2 design took 5 min 8 s (stages on 8 threads).
Its final timing report read +0.032 ns of setup and +0.202 ns of hold. The
spare cell groups, which release 1.1 placed on the routed 1.0 layout, are now
placed by the clock tree stage after the tree and its repair (flow/cts.tcl
sources flow/spares.tcl): 325 groups, 5,525 cells and 66,634 um2, as before,
with every cell within 109 um (x plus y) of its grid point. With them the final
report read +0.390 ns and +0.203 ns. On that layout these passed::

    PASS: 24921 checks passed, 0 missed              (check-floorplan)
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    scan shift: 23639 of 23964 flip-flops on 18 chains ... SCAN SHIFT PASS
    EQUIV PASS

The global route ended 3,140 tracks over the adjusted capacity on 2,188 gcell
edges, every one with free tracks, and detailed routing left no violation. The
1.0 layout ended 2,276 tracks over on 1,376 edges. The overflow of 1.3 was not
mapped; the pending row global_route carries both figures.

Layout of the repaired RTL
--------------------------

With the repairs merged (commit 2105ca8), the final report read +0.394 ns of
setup and +0.240 ns of hold. Size, structure, electrical and corners passed on
it, and the crossings check failed on a reset crossing that the register
port's repair made::

    FAIL  crossings    6 of 7 items passed
      fail unlisted/func: 2 crossings with no [[crossing]] entry:
      u_clk_rst.u_core_sync.stage2 (clk_core) to u_regs.u_core_cfg_sync.stage2 (clk_cfg)

The register port's clk_cfg reset synchronizer, which clears the acknowledge
path on a core reset, took the clk_core synchronizer's output. It now takes
``rst_core_n`` from the port, and the configuration listed the crossing with
its reason. Crossings then passed 8 of 8, but on a mixed build: the new
synthesized netlist beside the layout of commit 2105ca8, which still carried
the crossing. On the layout of the port change the entry matched nothing and
failed (run r34), and it was removed.

+-------------------------------+-------------+-----------+-----------+
| Layout                        | Setup (ns)  | Hold (ns) | Cells     |
+===============================+=============+===========+===========+
| 1.2 design, no spares         | +0.032      | +0.202    |           |
+-------------------------------+-------------+-----------+-----------+
| 1.2 design with spares        | +0.390      | +0.203    |           |
+-------------------------------+-------------+-----------+-----------+
| repaired RTL (2105ca8)        | +0.394      | +0.240    | 96,686    |
+-------------------------------+-------------+-----------+-----------+

Setup and hold are the flow's final timing report at the slow and fast
corners; the cell count is the synthesized count that the size check read.
Not run on these layouts: the whole sign-off, which run r34 makes.
