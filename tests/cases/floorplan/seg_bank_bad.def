VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seg_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120960 86400 ) ;

ROW ROW_0 asap7sc7p5t 0 270 FS DO 2240 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 85860 N DO 2240 BY 1 STEP 54 0 ;

# T_E unmirrored at the west core edge, so its pins face the edge
COMPONENTS 6 ;
- u_t_even.u_macro fakeram_256x128 + PLACED ( 0 288 ) N ;
- u_t_odd.u_macro fakeram_256x128 + PLACED ( 35296 288 ) N ;
- u_nt_even.u_macro fakeram_256x128 + PLACED ( 52016 288 ) FN ;
- u_nt_odd.u_macro fakeram_256x128 + PLACED ( 87312 288 ) N ;
# a buffer against NT_O and one tap, far below the planned utilization
- keepout_buffer BUFx2_ASAP7_75t_R + PLACED ( 104086 40500 ) N ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 110000 40500 ) N ;
END COMPONENTS

# lookup_hist on the north edge and lookup_valid on M7
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120936 1008 ) N ;
- lookup_hist + NET lookup_hist + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 86376 ) N ;
- lookup_valid + NET lookup_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 120936 40008 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120936 2016 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120936 3024 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120936 4032 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120936 5040 ) N ;
END PINS

# the scan inputs reach no scan flop
NETS 7 ;
- clk ( PIN clk ) ;
- lookup_hist ( PIN lookup_hist ) ( keepout_buffer A ) ;
- lookup_valid ( PIN lookup_valid ) ( keepout_buffer Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
END NETS

END DESIGN
