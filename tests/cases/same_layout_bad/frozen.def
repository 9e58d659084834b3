VERSION 5.8 ;
DESIGN pur_top ;
DIEAREA ( 0 0 ) ( 3326400 2079000 ) ;
END DESIGN
