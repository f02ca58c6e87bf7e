Runs
====

One row for each flow run that decided something. Timing is at the slow corner
in ``func_eol`` (late derate 1.10 on cells, 5% on-chip variation, 28 ps setup
uncertainty), with scan flops and clock gates in, clocks ideal and placement
parasitics unless the stage says otherwise. RTL names the commit whose RTL the
run read.

=======================  ========  ===========  ========  ===========  ======  ========  ====  =======================
Run                      RTL       Stage        WNS (ps)  TNS (ns)     Hold    Overflow  DRC   Area
=======================  ========  ===========  ========  ===========  ======  ========  ====  =======================
``lane-place-1``         d5e3ae5   placement    -199.4    -13.27       +9.8    --        --    67,446 cells, 135 x 197 um
``top-place-1``          189f541   placement    -693.0    -175.50      +40.6   --        --    35,990 cells, 722 x 242 um
``lane-place-2``         c7eefc9   placement    +0.4      0.00         -4.4    --        --    59,443 cells, 131 x 192 um
``top-place-2``          c7eefc9   placement    -330.9    -27.09       +40.1   --        --    36,640 cells, 709 x 238 um
``top-place-3``          c7eefc9   placement    -261.9    -27.3        +40.4   --        --    36,552 cells, 709 x 238 um
``lane-route-trial``     c7eefc9   global rt.   +0.1      0.00         +10.0   0         --    69,922 nets, 8,457 hold buffers
``top-cts-trial``        c7eefc9   clock tree   --        --           --      --        --    three clock structures compared
``lane-place-3``         427fdcc   placement    +2.0      0.00         +11.4   --        --    59,334 cells, 132 x 192 um
``top-place-4``          427fdcc   placement    -42.7     -0.04        +40.3   --        --    38,360 cells, 709 x 238 um
``lane-route-1``         427fdcc   tree, grt    +0.1      0.00         -4.4    0         --    9,683 hold buffers, SLVT tree
``top-route-1``          427fdcc   tree, grt    -184.4    --           +10.0   44,527    --    stopped, congested over lanes
``top-place-5``          427fdcc   placement    -508.3    -13.20       +40.0   --        --    40,601 cells, channels blocked
``top-route-2``          427fdcc   tree, grt    -418.2    --           +10.0   open      --    stopped in extra iteration 20
``top-grt-probe``        427fdcc   global rt.   --        --           --      1,261     --    channels cleared, 2 nets left
``top-place-6``          427fdcc   placement    -437.6    -11.66       +0.2    --        --    40,087 cells, west pins moved
``lane-place-4``         trial     placement    -11.4     -0.08        +11.4   --        --    59,476 cells, latency fix
``top-route-3``          427fdcc   tree, grt    -395.3    --           +9.8    0         --    7,194 hold buffers
``lane-final-1``         427fdcc   det. route   -8.1      -0.02        -18.0   0         0     GDS, 71,494 cells
``lane-signoff-1``       427fdcc   sign-off     -7.2      --           -16.2   --        0     FAIL, 19 checks passed
``lane-final-2``         bd4d6d9   global rt.   -30.6     -0.26        --      0         --    tree of 34 delay buffers, 11,850 hold buffers
``top-final-1``          427fdcc   tree, grt    -508.6    --           +9.9    0         --    detailed routing killed for memory
``eco-trial``            --        ECO          -241.6    --           +28.6   --        0     example design, 67 to 0 transition misses
``lane-route-2``         bd4d6d9   tree, grt    -1.6      -0.004       --      0         --    11 delay buffers, 9,096 hold buffers
``lane-final-3``         bd4d6d9   det. route   -15.1     -0.10        -25.3   0         0     GDS, 74,629 cells, ECO stopped (DRT-1231)
``lane-signoff-2``       bd4d6d9   sign-off     -15.1     -0.10        -25.3   --        0     slack and electrical open
``top-final-2``          95fc87f   det. route   -116.3    -1.20        +28.2   0         0     GDS, outer banks beside the lanes
``top-place-7``          61c0fc8   clock tree   -10.1     -0.02        +25.6   --        --    flipped banks, 2,525 hold buffers
``lane-eco-1``           bd4d6d9   ECO          +8.3      0.00         +11.8   --        open  repair only, routing stopped
``top-final-3``          61c0fc8   clock tree   0.0       0.00         +10.6   --        --    branch-fed banks, 1,526 hold buffers
``top-final-3``          61c0fc8   sign-off     -134.2    -7.92        -1.2    0         0     GDS, 47,476 cells, ir passes
``top-eco-trials``       61c0fc8   ECO, no rt.  +5.2      0.00         +5.3    --        --    seven trials, 1,528 chain buffers to 382
``lane-eco-2``           bd4d6d9   ECO          -146.9    --           +11.8   --        1     stopped in routing after 5 h
``lane-eco-3``           bd4d6d9   ECO, det rt  -17.7     --           +5.0    --        0     GDS, 76,806 cells, every net routed again
``lane-signoff-3``       bd4d6d9   sign-off     -17.7     -1.38        +5.0    --        0     FAIL: setup and 35 transitions; hold, drc, lvs pass
``lane-eco-4``           bd4d6d9   ECO, det rt  -5.6      --           +6.1    --        0     second round, 1,619 nets routed again, 32 transitions
``lane-signoff-4``       bd4d6d9   sign-off     -5.6      -0.02        +6.1    --        0     OPEN: setup and 32 transitions; 25 checks pass
``top-place-8``          61c0fc8   global rt.   -28.9     -0.03        +10.1   0         --    chains laid again, repair at global routing (-156.6 ps without)
``lane-final-4``         61c0fc8   ECO, det rt  +10.7     0.00         +7.0    --        0     rebuilt; two ECO rounds and a route fix, 2 transitions
``lane-signoff-5``       61c0fc8   sign-off     +10.7     0.00         +7.0    --        0     OPEN: 26 checks pass, 2 transition misses
``lane-signoff-6``       61c0fc8   sign-off     +12.9     0.00         +6.8    --        0     PASS: 27 checks, after ECO rounds 3 and 4
``top-final-4``          61c0fc8   global rt.   -6.4      -0.01        +10.0   0         --    rebuilt against lane-final-4, 5,062 hold buffers
``top-final-4``          61c0fc8   ECO, det rt  +13.8     0.00         +5.7    --        0     GDS; routed in 24 min, first ECO round and route fix
``top-signoff-2``        61c0fc8   sign-off     +13.6     0.00         +5.7    --        0     PASS: 29 checks, views without derates
``top-final-4``          61c0fc8   ECO, det rt  -8.2      -0.02        -7.3    --        0     second round against derate-corrected views
``top-signoff-3``        61c0fc8   sign-off     -7.9      -0.01        -7.5    --        0     OPEN: slack only, 4 setup and 3 hold endpoints
``top-final-4``          61c0fc8   ECO, det rt  +1.9      0.00         +4.5    --        0     third round: lane clock buffers, table views
``top-signoff-5``        61c0fc8   sign-off     +2.1      0.00         +4.3    --        0     PASS: 29 checks, views with table checks
``clean-rebuild-1``      61c0fc8   det. route   --        --           --      --        0     lane from a clean clone: same databases to the tree
``clean-rebuild-1``      61c0fc8   clock tree   -77.4     --           -10.1   --        --    block against table views: tx_ready, 5,959 hold buffers
``top-place-9``          a021beb   placement    -104.3    -0.17        -1.4    --        --    relay slices as the placer left them
``top-place-9``          a021beb   placement    +35.9     0.00         -1.4    --        --    relays moved below the lanes, 40,948 cells
``top-place-9``          a021beb   global rt.   -20.0     -0.10        -14.0   0         --    fabric inputs left, 617 hold buffers
``clean-rebuild-2``      3433142   ECO, det rt  +20.3     0.00         +6.6    --        0     lane from a clean clone, as clean-rebuild-1
``lane-signoff-7``       3433142   sign-off     +20.3     0.00         +6.6    --        0     PASS: 26 checks, lock passed on its own
``clean-rebuild-2``      a021beb   placement    +18.0     0.00         -1.4    --        --    block by make signoff, relays below lanes
``clean-rebuild-2``      a021beb   global rt.   -3.5      --           -6.4    0         --    fabric inputs left, 304 hold buffers
``lane-final-5``         c09af75   ECO, det rt  +25.2     0.00         +8.8    0         0     request channels; 193.32 um tall, stopped after round 2
``top-place-10``         c09af75   global rt.   --        --           --      747       --    one 12 um channel per outer bank pair
``top-place-10``         c09af75   global rt.   +8.5      0.00         -6.3    0         --    two 12 um channels per outer bank pair, 801 hold buffers
``lane-final-6``         c09af75   det. route   +13.5     0.00         --      0         0     frozen outline; +13.5 ps at global routing
``lane-final-6``         c09af75   ECO, det rt  +21.6     0.00         +8.9    --        0     three ECO rounds, every net routed again; fourth not routed
``lane-signoff-8``       c09af75   sign-off     +21.6     0.00         +8.9    --        0     PASS: 27 checks, on lane-final-6 (4c8b719)
``top-final-5``          c09af75   placement    -21.1     -0.05        +0.7    --        --    44,096 cells, against lane-final-6's views
``top-final-5``          c09af75   global rt.   -35.7     --           -2.4    0         --    bank 1's enable, 818 hold buffers
``top-final-5``          c09af75   ECO, det rt  -50.1     --           +0.8    --        0     first round, bank clock delay, route fix
``top-final-5``          c09af75   ECO, det rt  -14.9     --           +3.4    --        0     second round; lanes' bf_ur_valid[3]
``top-final-5``          c09af75   ECO, det rt  -8.1      -0.02        -2.4    --        0     third round: lane and bank clocks delayed
``top-final-5``          c09af75   ECO, det rt  +4.3      0.00         +4.0    --        0     fourth round: crossbar clocks, input hold buffers
``top-signoff-6``        c09af75   sign-off     +1.0      0.00         +3.0    --        0     PASS: 29 checks, on top-final-5 (10b67b3)
``lane-final-7``         c09af75   ECO, det rt  +20.8     0.00         +8.2    --        0     fifth round, fabric pins at 480 ps (-23.4 ps before)
``lane-signoff-9``       c09af75   sign-off     +20.8     0.00         +8.2    --        0     PASS: 27 checks, on lane-final-7 (60090ee)
``top-final-6``          c09af75   clock tree   -24.3     --           +8.0    --        --    from top-final-5's placement; clk_ring at one depth
``top-final-6``          c09af75   global rt.   -17.2     --           +7.3    0         --    against lane-final-6's views, 634 hold buffers
``top-final-6``          c09af75   ECO, det rt  -8.7      --           -3.0    --        0     first round, bank clock delay
``top-final-6``          c09af75   ECO, det rt  +11.7     0.00         +0.4    --        0     second round
``top-final-6``          c09af75   ECO, det rt  -11.2     --           +0.5    --        0     third round: lanes 0 and 3 clock pins levelled
``top-final-6``          c09af75   ECO, det rt  +5.1      0.00         +2.0    --        0     fourth round: bank 1 clock; flat timing passes
``top-signoff-7``        c09af75   sign-off     --        --           --      --        --    stopped in drc by the machine's shutdown
``clean-rebuild-3``       c09af75   placement    -11.9     --           +12.1   --        --    lane, 60,535 cells, fabric pins at 480 ps
``clean-rebuild-3``       c09af75   global rt.   +13.3     --           --      0         --    lane, 185 hold buffers
``clean-rebuild-3``       c09af75   ECO, det rt  +27.1     --           +8.8    --        0     lane, fourth round, 2 transition misses
``clean-rebuild-3``       c09af75   ECO, det rt  +21.9     --           +8.7    --        0     lane, fifth round, 2 transition misses; stopped in finish
``clean-rebuild-3``       c09af75   ECO, det rt  +23.0     --           +8.9    --        0     lane, sixth round (32d3371): drivers sized, no transition miss
``lane-signoff-10``       c09af75   sign-off     +23.2     0.00         +8.9    --        0     PASS: 27 checks, on clean-rebuild-3's lane (32d3371)
``clean-rebuild-3``       c09af75   placement    -36.7     -0.16        +0.4    --        --    block, 44,244 cells, against the lane's views
``clean-rebuild-3``       c09af75   clock tree   -39.8     --           -3.6    --        --    block, 2,569 hold buffers
``clean-rebuild-3``       c09af75   global rt.   -41.4     -0.06        -1.2    0         --    block, bank 1's enable; 653 hold buffers
``clean-rebuild-3``       c09af75   ECO, det rt  -13.9     --           -1.2    --        0     block, first round, bank clock delay
``clean-rebuild-3``       c09af75   ECO, det rt  +0.7      0.00         +0.2    --        0     block, second round; flat skew 187.1 ps
``clean-rebuild-3``       c09af75   ECO, det rt  -21.9     --           +1.3    --        0     block, third round: lanes 0 and 3 clock pins
``clean-rebuild-3``       c09af75   ECO, det rt  -6.1      --           +1.3    --        0     block, fourth round; flat -6.76 ps, skew 161.1 ps
``clean-rebuild-3``       c09af75   ECO, det rt  +11.6     0.00         +1.3    --        0     block, fifth round; flat passes, skew 148.1 ps
``top-signoff-8``        c09af75   sign-off     +11.6     0.00         +1.3    --        0     PARTIAL: --only timing,layout,decks, 16 passed
=======================  ========  ===========  ========  ===========  ======  ========  ====  =======================

Records: `lane-place-1 <lane_place_1.rst>`_, `top-place-1 <top_place_1.rst>`_,
`lane-place-2 <lane_place_2.rst>`_, `top-place-2 <top_place_2.rst>`_,
`top-place-3 <top_place_3.rst>`_, `lane-route-trial <lane_route_trial.rst>`_,
`top-cts-trial <top_cts_trial.rst>`_, `lane-place-3 <lane_place_3.rst>`_,
`top-place-4 <top_place_4.rst>`_, `lane-route-1 <lane_route_1.rst>`_,
`top-route-1 <top_route_1.rst>`_, `top-place-5 <top_place_5.rst>`_, `top-route-2 <top_route_2.rst>`_,
`top-grt-probe <top_grt_probe.rst>`_, `top-place-6 <top_place_6.rst>`_,
`lane-place-4 <lane_place_4.rst>`_,
`top-route-3 <top_route_3.rst>`_, `lane-final-1 <lane_final_1.rst>`_,
`lane-signoff-1 <lane_signoff_1.rst>`_,
`lane-final-2 <lane_final_2.rst>`_, `top-final-1 <top_final_1.rst>`_,
`eco-trial <eco_trial.rst>`_, `lane-route-2 <lane_route_2.rst>`_,
`lane-final-3 <lane_final_3.rst>`_ (with ``lane-signoff-2``), `top-final-2 <top_final_2.rst>`_,
`top-place-7 <top_place_7.rst>`_, `lane-eco-1 <lane_eco_1.rst>`_, `top-final-3 <top_final_3.rst>`_,
`top-eco-trials <top_eco_trials.rst>`_, `lane-eco-2 <lane_eco_2.rst>`_, `lane-eco-3 <lane_eco_3.rst>`_ (with ``lane-signoff-3``), `lane-eco-4 <lane_eco_4.rst>`_ (with ``lane-signoff-4``),
`top-place-8 <top_place_8.rst>`_, `lane-final-4 <lane_final_4.rst>`_ (with ``lane-signoff-5`` and ``-6``),
`top-final-4 <top_final_4.rst>`_ (with ``top-signoff-1`` to ``-5``),
`clean-rebuild-1 <clean_rebuild_1.rst>`_, `top-place-9 <top_place_9.rst>`_,
`clean-rebuild-2 <clean_rebuild_2.rst>`_ (with ``lane-signoff-7``),
`lane-final-5 <lane_final_5.rst>`_, `top-place-10 <top_place_10.rst>`_, `lane-final-6 <lane_final_6.rst>`_ (with ``lane-signoff-8``),
`top-final-5 <top_final_5.rst>`_ (with ``top-signoff-6``),
`lane-final-7 <lane_final_7.rst>`_ (with ``lane-signoff-9``), `top-final-6 <top_final_6.rst>`_ (with ``top-signoff-7``),
`clean-rebuild-3 <clean_rebuild_3.rst>`_ (with ``lane-signoff-10``).
