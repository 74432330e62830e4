VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 3 ;
    - IO_BOND_pad_a bondpad_70x70 + FIXED ( 100000 0 ) N ;
    - pad_a sg13g2_IOPadIn + FIXED ( 100000 70000 ) N ;
    - pad_b sg13g2_IOPadUnknown + FIXED ( 300000 70000 ) N ;
END COMPONENTS
END DESIGN
