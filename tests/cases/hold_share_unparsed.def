VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN muon_refit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - hold1 sg13g2_buf_1 + PLACED ( 10080 15120 ) N ;
    - u_core/flop sg13g2_sdfrbpq_1 + PLACED ( 20160 15120 ) N ;
    hold2 sg13g2_buf_1 + PLACED ( 30240 15120 ) N ;
END COMPONENTS
END DESIGN
