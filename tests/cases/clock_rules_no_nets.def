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
END DESIGN
