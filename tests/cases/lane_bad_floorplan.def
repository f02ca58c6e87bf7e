VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppk_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111456 160920 ) ;
COMPONENTS 6 ;
    - u_pack.u_buffer.g_bank[0].u_sram.u_macro fakeram_256x128 + FIXED ( 11448 10800 ) N ;
    - u_pack.u_buffer.g_bank[1].u_sram.u_macro fakeram_256x128 + FIXED ( 28168 10800 ) N ;
    - u_locate.u_slot_memory.u_sram_a.u_macro fakeram_256x128 + FIXED ( 66582 10800 ) N ;
    - u_locate.u_slot_memory.u_sram_b.u_macro fakeram_256x128 + FIXED ( 83302 10800 ) FN ;
    - u_regs.scratch_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 50004 120690 ) N ;
    - u_ring_node.u_ack_sync.meta SDFHx1_ASAP7_75t_L + PLACED ( 50004 120960 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 10000 160800 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 111336 20012 ) N ;
    - bf_pk_valid + NET bf_pk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 111336 150012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 111336 30012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 111336 30108 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 111336 30204 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_regs.scratch_q_0 CLK ) ( u_pack.u_buffer.g_bank[0].u_sram.u_macro clk ) ;
    - clk_ring ( PIN clk_ring ) ( u_ring_node.u_ack_sync.meta CLK ) ;
    - scan_en ( PIN scan_en ) ( u_regs.scratch_q_0 SE ) ( u_ring_node.u_ack_sync.meta SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.scratch_q_0 SI ) ;
    - chain_0 ( u_regs.scratch_q_0 QN ) ( u_ring_node.u_ack_sync.meta SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ring_node.u_ack_sync.meta QN ) ;
END NETS
END DESIGN
