# Third and fourth block ECO rounds of top-final-5

# The build does not read this file. It keeps the settings of the two rounds that made
# top-final-5 (RTL c09af75) meet its sign-off, by delaying every lane's clock and bank 0, 1
# and 7's after them, and by hold buffers at eight fabric-input lane pins. They were needed
# while the lane took the block's whole 420 ps north budget at its pins; since the lane's
# fabric pins take 480 ps, the block no longer delays the lane clocks. Run them from a
# checkout of 6e5e265, where the Makefile's 5_8_eco and 5_10_eco rules hold the same
# settings, on the databases of that checkout's first two rounds.

# Third round (5_8_eco on 5_7_fix)
ECO_ROUND3_SKEW_PINS = u_bank0.u_macro/clk u_bank1.u_macro/clk u_bank1.u_macro/clk u_bank7.u_macro/clk \
  u_lane0/clk_core u_lane3/clk_core
ECO_ROUND3_SKEW_CELL = BUFx8_ASAP7_75t_L
ECO_ROUND3_SIZE_DRIVERS = u_lane0/clk_core=BUFx2_ASAP7_75t_R u_lane1/clk_core=BUFx2_ASAP7_75t_R \
  u_lane2/clk_core=BUFx2_ASAP7_75t_R u_lane3/clk_core=BUFx2_ASAP7_75t_R
ECO_ROUND3_MARGINS = PPK_ECO_SETUP_MARGIN=5 PPK_ECO_HOLD_MARGIN=2 PPK_ECO_HOLD_KEEP_SETUP=1

# Fourth round (5_10_eco on the third round's route fix, 5_9_fix)
ECO_ROUND4_SKEW_PINS = u_inbound_xbar.g_lane?0?.free_slots?0??_SDFF_PP0_/CLK \
  u_inbound_xbar.g_lane?0?.free_slots?1??_SDFF_PP0_/CLK u_inbound_xbar.g_lane?0?.free_slots?2??_SDFF_PP1_/CLK
ECO_ROUND4_SKEW_CELL = BUFx2_ASAP7_75t_R
ECO_ROUND4_SIZE_DRIVERS = u_lane0/bf_ur_valid[3]=BUFx2_ASAP7_75t_L u_lane3/bf_ur_valid[3]=BUFx2_ASAP7_75t_L
ECO_ROUND4_HOLD_PINS = u_lane0/bf_pk_valid u_lane3/bf_pk_valid u_lane2/bf_pk_valid u_lane0/bf_up_ready \
  u_lane3/bf_up_ready u_lane2/bf_up_ready u_lane0/bf_ur_valid[1] u_lane3/bf_ur_valid[1]
ECO_ROUND4_HOLD_CELL = BUFx2_ASAP7_75t_SL
ECO_ROUND4_MARGINS = PPK_ECO_SETUP_MARGIN=0 PPK_ECO_HOLD_MARGIN=0 PPK_ECO_HOLD_KEEP_SETUP=1
