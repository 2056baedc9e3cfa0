route-19: trial runs of ECO 1 on the release 1.2 database
==========================================================

ECO 1 (the detector mask) was applied by ``eco/eco1/eco1.tcl`` to the final database of route-18 in the working build folder, at 8 threads. These runs shaped the script and set the ECO's own targets. Their databases are not the release's: the release run of 1.3 is route-20.

Netlist difference
------------------

The patched RTL was synthesized by the release's script. Synthesis maps the whole flat design anew, and abc chose other gates for unrelated logic, so a structural comparison with the release netlist found 11,996 nets of the patched netlist without a twin, all over the block. ``eco/eco1/compare_netlists.py`` therefore compares functions, not structure. Every net of both netlists is simulated with 8,192 random patterns, with register outputs, macro outputs and input ports as leaves named alike in both, and with the leaf bits biased in blocks from 1 in 256 to 255 in 256, so that wide decodes such as an address compare are hit. A register, macro input or output port whose next-state function differs, and each new register, has its cone copied from the patched netlist, cut at the first nets whose signature some net of the released layout carries. A constant signature matches only a tie cell, since a rare decode can look constant. The comparison found::

    new registers 6
    changed endpoints 5 (u_binner.pin_enable, u_binner.stage1_photon, u_registers.apb_prdata[2] to [4])
    copied gates 30
    cut nets 31
    dead cells 13

The ``apb_prdata`` bits took their changed select terms only (16 gates for the three bits), not the read multiplexer (E5). A first sweep marked 14 gates as dead, one of which (``_27221_``) drives a net that the new logic is cut at; the sweep now keeps a gate whose net the new logic needs when no other equal net survives, which left 13. Sign-off's equivalence check proved the patched layout equal to the patched netlist in 603 s (below).

First database
--------------

Every ``clk_tdc`` leaf in the binner area already drives 8 sinks, the kit's fanout limit. The only leaf with room was at the west end, 480 um from the new ``clk_tdc`` flip-flops' target, so the script placed both there, about 250 um from their loads, and stitched them into chain 6 ahead of a flip-flop 350 um away. A run of ``signoff run signoff/rics_eco1.toml`` on that database (frozen table not yet written) passed 29 checks, with ``record`` failing only for want of a row in runs/signoff.csv::

    PASS  equiv        6 of 6 items passed, 603 s
    PASS  crossings    15 of 15 items passed, 65 s
    PASS  gatesim      22 of 22 items passed, 2113 s
    figures: ... power_mw=49.169 period_ns=8.333 setup_slack_ns=0.9856 hold_slack_ns=0.047869

Second database
---------------

The flip-flops now go beside a leaf of their clock with room within 60 um, and where there is none, a buffer of the kind that drives the neighbouring leaves is added on the nearest branch with room, at the same level of the tree (E2). The reset pins are treated the same way with a buffer on the nearest reset net with room. For the two ``clk_tdc`` flip-flops this gave ``eco1_clock_leaf_0`` (sg13g2_buf_16 on ``clknet_4_0__leaf_clk_tdc_regs``) and a reset buffer (sg13g2_buf_1 on ``net6461``, whose nearest net with room was 138 um away). The four ``pclk`` flip-flops found leaves of the held-data clock gate with 4 or 5 sinks within 50 um, and reset nets with room. ``u_registers.control_write`` already had 8 loads, so ``eco1_fanout_0`` takes its two new loads. The scan chains were stitched 8 to 15 um from a neighbour, and the chain table traced anew (chains 6 and 7 grow to 868 and 145 flip-flops). No new endpoint needed a hold cell (worst hold on a new endpoint at placement +0.138 ns at the fast corner).

.. list-table:: ECO figures of the second database
   :header-rows: 1

   * - figure
     - value
   * - cells added (sign-off, without fill)
     - 39: 30 gates and 6 flip-flops, a fanout buffer, a clock leaf buffer, a reset buffer
   * - cells removed (sign-off)
     - 13 dead gates
   * - cells resized, moved
     - 0, 0
   * - nets rerouted (sign-off)
     - 125
   * - fill cells removed, added
     - 88 removed under the new cells, 109 added in the freed gaps under ``eco1_fill_``
   * - router
     - 0 violations, 0 antenna violations
   * - run time
     - 5 minutes 18 s (netlist comparison 4 s)

Sign-off's frozen comparison gave::

    pass placement: 0 changes (frozen.except allows 13)
    pass clock_tree: 0 changes (frozen.except allows 7)
    figures: cells_added=39 cells_removed=13 cells_resized=0 cells_moved=0 nets_rerouted=125

It counts no fill cell as a start cell: with one removed filler named in ``frozen.except`` the check failed (``1 frozen.except names that match no change: FILLER_54_757``). The replaced fillers are therefore listed in the ECO's report (``reports/eco1_changes.txt``) and not in ``frozen.except``. The goals of both ECO configurations come from these figures: cells moved and resized 0, cells added at most 43 (four hold cells in hand), cells removed at most 13, nets rerouted at most 140.

A run of ``signoff run signoff/rics_133_eco1.toml`` on the second database passed every check that did not need the patched netlist, which had not been copied into that folder (``equiv``, ``size`` and part of ``gatesim`` failed on the missing file), with frozen and goals passing, power 53.94 mW and setup +0.176 ns. The own scripts (final reports, skew table of both grades, hold share 3.12%, scan shift through the eight chains, reset simulation, views and their checks) all passed on it. The ``clk_core`` skew table equals route-18's figure for figure.

The new ``clk_tdc`` input path became the worst ``clk_tdc`` path at 120 MHz, from ``ph_data[30]`` to ``u_binner.pin_enable`` (+4.353 ns against route-18's +4.379 ns on the photon counter). The path from ``ph_data[8]`` has +5.263 ns at the slow corner.

.. image:: route-19-change.png
   :width: 100%

The picture shows the west end of the second database, with each new cell marked in red: the read-data terms and the mask registers beside the register file, the two ``clk_tdc`` flip-flops with their leaf and reset buffers between the register file and the binner, and the photon gates beside the binner's stage 1 and table enable registers.
