VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN groningen_acl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 476928 454680 ) ;

COMPONENTS 6 ;
- u_port0 acl_port + FIXED ( 0 240000 ) N ;
- u_port1 acl_port + FIXED ( 293760 240000 ) N ;
- u_port2 acl_port + FIXED ( 0 4320 ) N ;
- u_port3 acl_port + FIXED ( 293760 4320 ) FN ;
- u_pll acl_pll + FIXED ( 150000 100000 ) W ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 192000 98010 ) N ;
END COMPONENTS

PINS 3 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 240012 454440 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M9 ( -40 -240 ) ( 40 240 ) + FIXED ( 241000 240 ) N ;
- desc0_valid + NET desc0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 100012 240 ) N ;
END PINS

NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_buffer A )
  + ROUTED M8 ( 240012 454440 ) ( * 98100 ) ( 192500 * ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_buffer Y ) ;
- desc0_valid ( PIN desc0_valid ) ( u_port0 clk )
  + ROUTED M5 ( 170000 80000 ) ( * 170000 ) ;
END NETS

END DESIGN
