top-eco-trials: the block's timing ECO, stopped before routing
==============================================================

Seven runs of ``flow/scripts/eco.tcl`` on ``top-final-3``'s filled database
(``5_3_fillcell.odb``) with its own extraction (``5_4_eco.spef``), each stopped
after repair and legalization (``PPK_ECO_STOP_BEFORE_ROUTE=1``), 6 threads, about
12 minutes each. Figures are the ECO's own: extracted parasitics on unchanged
nets, placement estimates on changed ones, slow and fast corners, ``func_eol``
constraints with the tree built. Routing, extraction and sign-off come after
(``top-eco-1``). The example design's ECO (``eco-trial``) was run again with each
script change that its 430 cells could show (chains of one buffer, segments of
0.5 um): it routed clean each time.

Starting point: setup -134.2 ps, hold -1.2 ps, 226 transition misses (the ECO's
timer agrees with ``top-final-3``'s sign-off).

=====  ==========================================================  ==========  ========  ========  =============
Trial  Change                                                      After       Hold      Hold      Worst after
                                                                   repair      buffers   slack     all steps
=====  ==========================================================  ==========  ========  ========  =============
1      chains rebuilt (``PPK_ECO_CHAINS=10``); estimates from       -89.9 ps    1,237     +15.0     --
       placement for the whole session
2      only the changed nets estimated again                       -73.4 ps    1,300     +15.0     --
3      hold margin 5 ps, hold repair may not break setup           -23.3 ps    43        +5.3      -66.9 ps
4      transition buffer at the driver (BUFx6f)                    -23.3 ps    43        +5.3      -75.3 ps
5      both nets of a transition buffer estimated again            -23.3 ps    43        +5.3      -23.3 ps
6      delay buffer on the clocks of banks 1 and 7                 +5.2 ps     51        +5.3      -19.1 ps
7      setup and hold repaired again after the transition repair   +5.2 ps     52        +5.3      +5.2 ps
=====  ==========================================================  ==========  ========  ========  =============

What each trial showed:

- The resizer's ``remove_buffers`` stops in the global router's incremental mode
  with GRT-0703 (seen on the example design first). ``rebuild_chains.tcl``
  therefore moves the load to the driver's net and deletes the chain's cells and
  nets through the database.
- Trial 1: 125 chains, 1,528 buffers replaced by 382 BUFx6f. Setting the
  estimate's source to placement for the whole session left the worst path at an
  input port behind a new 118 ps hold buffer. Trial 2 estimates only the rebuilt
  nets; the changed nets otherwise carry no wire at all in this session.
- Trials 1 and 2: 1,263 to 1,299 endpoints lay under the 15 ps hold margin (the
  worst 30, printed in trial 2, were scan inputs of the codeword slices' registers
  and of ``u_rx_port2`` at -1.2 to +3.8 ps), and the hold
  repair's 1,300 buffers took setup from -23.3 to -73.4 ps. ``lane-eco-1`` and
  the block's first ECO had the same: their hold repair summaries named 12 and 5
  buffers while the cell counts grew by about 2,400 and 1,200.
- Trials 3 and 4: the transition repair gave a net a new buffer each round, four
  in a row (110 ps) on ``_31314_`` (OA222x2) into ``u_inbound_xbar.write_data``,
  and the miss stayed: the driver's net kept its extracted long wire in the timer.
  From trial 5 both nets of each new buffer are estimated again, and the repair
  ends with no miss.
- Trial 5: the five endpoints left were the addresses of banks 1 and 7 from lanes
  0 and 3, which the lanes drive 934 ps after their clock pin. In the sign-off of
  ``top-final-3`` the two banks' read data had at least 122 ps of setup slack at
  SS and their inputs at least 37.8 ps of hold slack at FF, so trial 6 delays each
  bank's clock by one BUFx2 (41 ps at SS).
- Trial 6: the transition repair's sizing moved bank 1's address from +5.2 to
  -19.1 ps; trial 7 repairs setup (67 cells sized) and hold (one buffer) again
  after it.

Trial 7 became the Makefile's settings for the block's ECO (commit dfc2863).
