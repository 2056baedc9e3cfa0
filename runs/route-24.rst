route-24: first layouts of release 3.0
======================================

The RTL of release 3.0 (ECO 2's change and the mended handshakes) was laid out three times before the release run: once in the working build folder from the uncommitted tree that became commit 5bcafc4, then in fresh clones of 5bcafc4 and 8da3068. None of them is the release. Their timing is route-25's, whose netlist is the same.

Trial layout in the working build
---------------------------------

``make all-flow`` and ``make -k checks`` on the tree of 5bcafc4, with other runs on the machine beside it (about an hour of flow). Timing closed with the figures that route-25 later gave (``rics_133`` func slow ``clk_core`` setup +0.246 ns, hold fast +0.063 ns). Every own check passed except the floorplan check of the final database::

    FAIL  every spare cell fixed (1 not, first spare_g01_flop0 PLACED)

The cell was still at its planned place, and it was ``FIRM`` in every database up to ``6_shift``. The routing stage changed it: its first antenna repair inserted 46 diodes, one of them (``ANTENNA_50``, ``sg13g2_antennanp``) at (55.20, 759.78), the row below the spare flip-flop at (55.20, 763.56). The repair legalizes the cells around each new diode and leaves them ``PLACED``. Release 2.0's layout (route-22) had no diode beside a spare, so the check passed there.

Fix (commit 8da3068): every diode repair of the routing and ECO stages goes through ``repair_antenna_diodes`` in ``flow/lib.tcl``, which fixes every spare cell again after the repair and prints each one. The floorplan check still holds their places, so a spare that a repair moved would fail it.

``signoff run signoff/rics_133.toml`` on this trial database passed every check that finished before the release run was started again (lock, design, size, structure, equiv, antenna, crossings, routing, grid, parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc, bench, placement, lvs, coverage, power, ir, macros). The one ``PLACED`` spare does not enter any of them.

Fresh clones
------------

* 5bcafc4: stopped during routing, once the trial had shown the floorplan failure that its final database would repeat.
* 8da3068: ``make signoff SIGNOFF_FLAGS=--record`` with an empty build folder and HOME. The flow took 63 minutes with the trial's sign-off beside it. The routing log shows the fix at work (``spare_g01_flop0 left PLACED by the diode repair, fixed again``), and the final netlist is byte for byte the trial's. The own checks then stopped on the bench copy::

      md5sum: build/bench/tb/rics_tb.sv: No such file or directory
      make[2]: *** [tests/mask_bench.mk:12: build/mask_bench/synth/sources.md5] Error 1

  The mask bench's builds named the release bench copy as a prerequisite in a pattern rule without a recipe, which make ignores, so in a fresh folder nothing made the copy before them. In the working build it existed from earlier runs. The run was stopped there.

Fix (commit 4011eaf): the three builds name the copy as an explicit prerequisite. In a folder without the copy, ``make build/mbt/synth/sources.md5 MASK_BENCH=build/mbt`` then makes the copy first.
