# Third block ECO round of the layout at be5bf6d

# The build does not read this file. It keeps the settings of that layout's third round, whose
# delay buffers went before the lanes' bf_ur_port pins. The request port has had one channel per
# read port since c09af75, so those pins no longer exist. Run it from a checkout of be5bf6d, where
# the Makefile's 5_8_eco rule holds the same settings.
ECO_ROUND3_SIZE_DRIVERS = u_lane0/clk_core=BUFx2_ASAP7_75t_R u_lane3/clk_core=BUFx3_ASAP7_75t_R
ECO_ROUND3_HOLD_PINS = u_lane0/bf_ur_port[1] u_lane1/bf_ur_port[1] u_lane2/bf_ur_port[1] \
  u_lane3/bf_ur_port[1] u_lane1/bf_ur_port[0] u_lane2/bf_ur_port[0]
ECO_ROUND3_HOLD_CELL = BUFx2_ASAP7_75t_R
ECO_ROUND3_MARGINS = PPK_ECO_SETUP_MARGIN=5 PPK_ECO_HOLD_MARGIN=2 PPK_ECO_HOLD_KEEP_SETUP=1
