top-place-9: the block with relay slices, placed against the rebuilt lane's tree
================================================================================

The block of commit a021beb (lanes 0 and 3's codeword streams through a relay slice),
placed against views written from the rebuilt lane's ``4_cts`` database of
``clean-rebuild-2`` (placement parasitics, checks derated and made tables over the
input transition by ``view_derates.tcl``). These views stand in for the routed lane's,
which were not yet written, so the figures judge the block's structure, not its
sign-off. Four threads, 21:57 to 23:35.

Relay left by the placer
------------------------

Placed by the flow of a021beb, the block missed by about as much as ``clean-rebuild-1``
without the relays (``placed_timing.txt``)::

   setup WNS -104.3 ps, TNS -169.5 ps, hold WNS -1.4 ps
   u_lane3/tx_ready (ppk_lane)   353.62  457.95 -104.33 (VIOLATED)
   u_lane0/tx_ready (ppk_lane)   328.21  393.43  -65.22 (VIOLATED)

The placer had put each relay between the lane and the column. Lane 3's ready flop
reached its pin through 11 repeaters (458 ps), and its own input came from the lane's
``tx_valid`` through 12 (795 ps at the flop). The relay's data pins pull towards both
sides equally, so timing-driven placement did not bring it to the lane.

Relay moved below the lane
--------------------------

``relay_place.tcl`` (commit 0949c00) runs after global placement, before the scan
chains are stitched. It takes the relay's registers and clock gates by name, the logic
that feeds only them (or a lane), and the inverter and buffers between its ready flop
and the lane's ``tx_ready``, and moves them with their arrangement kept into a 20 by
14 um box in the strip below the lane's ``tx`` pins. The first version left the
inverter before the lane's pin in the column (-562.1 ps, the ready net crossing the
block twice). With it (1,164 and 1,149 cells moved 115 and 128 um)::

   stage                        setup WNS   TNS        hold WNS   notes
   placement                    +35.9 ps    0.0        -1.4 ps    tx_ready +136.4 ps (lane 0), +88.6 ps (lane 3)
   clock tree (4_1_cts.log)     -23.6 ps    --         -11.3 ps   5,676 hold buffers
   global routing               -20.0 ps    -0.10 ns   -14.0 ps   no overflow, 890,969 um, 617 hold buffers

After the tree and at global routing the misses are the fabric inputs into the lanes
(``bf_ur_port[0]`` and ``[1]`` of every lane at -18 to -25 ps setup, lane 2's
``bf_up_ready`` at -14.0 ps hold) and ``u_tx_port0.fs_tx_data[27]`` (-24.3 ps after
the tree), which the repair at global routing took to -20.0 ps with 12 endpoints left.
The fabric inputs are the budget fault of design review row 32: the lane takes the
block's whole 420 ps on those pins. The ``tx_ready`` paths are no longer among the
misses at any stage. Detailed routing was not run on these views.
