# ============================================================================
# cad_port.def  Partition floorplan that breaks every floorplan target
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cad_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 99000 93000 ) ;

COMPONENTS 5 ;
    - u_window.u_rf_high.u_macro fakeregfile_64x64 + FIXED ( 10000 60000 ) N ;
    - u_window.u_rf_low.u_macro fakeregfile_64x64 + FIXED ( 60000 10000 ) FN ;
    - u_window.near_file INVx1_ASAP7_75t_L + PLACED ( 58500 20000 ) N ;
    - u_rob.state_q DFFHQx4_ASAP7_75t_SL + PLACED ( 30000 30000 ) N ;
    - u_parser.gate AND2x2_ASAP7_75t_SL + PLACED ( 40000 40000 ) N ;
END COMPONENTS

PINS 5 ;
    - l0_rx_clk + NET l0_rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 2000 0 ) N ;
    - ret_valid + NET ret_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 128 ) + PLACED ( 50000 0 ) N ;
    - tgt_valid + NET tgt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 96 12 ) + PLACED ( 0 40000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 0 ) ( 60 2000 ) + PLACED ( 70000 0 ) N ;
END PINS

NETS 4 ;
    - l0_rx_clk ( PIN l0_rx_clk ) ;
    - core_clk ( PIN core_clk ) ;
    - ret_valid ( PIN ret_valid ) ;
    - tgt_valid ( PIN tgt_valid ) ;
END NETS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS

END DESIGN
