route-12: setup repaired with margin in the tree stage
=======================================================

``make all-flow`` from route-11's placement with one change in the tree stage, at 8 threads: setup is repaired with 0.15 ns in hand (``repair_timing -setup_margin``). Route-11's worst path at 7.5 ns, the ``lines_valid`` counter's carry chain, had +0.086 ns in the tree stage's estimate and +0.073 ns routed, so the repair had found nothing to do. The run was stopped after the final timing reports, because the tap fix of route-13 followed at once, and its skew table was not made. The tree is route-11's, with the same short tap.

The repair resized one gate on the counter's carry chain::

       0* |  0 |  0 |  0 | 0 | 0 | +0.0% | 0.086 | -160.9 | 0.0 | 2 | u_core_port.lines_valid\[31\]$_DFFE_PN0P_/D
       3* |  0 |  1 |  0 | 0 | 0 | +0.0% | 0.193 | -160.9 | 0.0 | 2 | u_core_port.lines_invalid\[31\]$_DFFE_PN0P_/D
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT

.. list-table:: Own reports on extracted parasitics, slow corner, func mode
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - setup at 7.5 ns: clk_core / clk_tdc / pclk (ns)
     - +0.073 / +3.152 / +2.386
     - +0.156 / +3.139 / +2.362
   * - setup at 8.333 ns, clk_core (ns)
     - +0.881
     - +0.964
   * - worst clk_core path at 7.5 ns
     - ``lines_valid[0]`` to ``lines_valid[31]``
     - ``lines_invalid[0]`` to ``lines_invalid[31]``
   * - next path at 7.5 ns
     - ``lines_invalid`` chain, +0.093
     - A0 read into ``read_register0[6]``, +0.213
   * - hold, fast / slow (ns)
     - +0.025 / +0.105
     - +0.025 / +0.105

The counter chains now stand just ahead of the macro read, which no logic change shortens. The worst fast-corner hold is at an ``A_DIN`` pin of a 512x64 macro (+0.025 ns), as in route-11.
