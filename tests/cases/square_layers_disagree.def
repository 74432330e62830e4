VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phdp_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2745000 3570000 ) ;
BLOCKAGES 14 ;
    - LAYER Cont RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Metal1 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Via1 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Metal2 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Via2 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Metal3 RECT ( 2296000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Via3 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Metal4 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Via4 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER Metal5 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER TopVia1 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER TopMetal1 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER TopVia2 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
    - LAYER TopMetal2 RECT ( 2196000 3021000 ) ( 2745000 3570000 ) ;
END BLOCKAGES
END DESIGN
