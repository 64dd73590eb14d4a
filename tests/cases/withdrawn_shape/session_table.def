VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mir_session_table_old ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 1 ;
    - u_macro fakeram_256x128 + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
