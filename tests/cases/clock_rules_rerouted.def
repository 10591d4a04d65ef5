VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kano_lane ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
    ;
END NONDEFAULTRULES
NETS 2 ;
    - beat_clock ( clkbuf_0_beat_clock A ) ( u_beat_gate.u_icg GCLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 TAPER ( 56511 3699 ) ( 56652 * )
      NEW M3 ( 58185 3699 ) ( * 3825 )
      NEW M3 TAPER ( 58293 3699 ) ( * 3825 )
      NEW M2 ( 56652 3699 ) ( 58185 * )
      NEW M1 TAPER ( 56511 3699 ) VIA12
      NEW M2 TAPER ( 58185 3825 ) RECT ( -23 -9 0 9 )  ;
    - data_in ( _41131_ Y ) ( place4503 A ) + USE SIGNAL
      + ROUTED M2 ( 21645 23607 ) ( 21843 * )
      NEW M1 ( 21645 23607 ) VIA12 ;
END NETS
END DESIGN
