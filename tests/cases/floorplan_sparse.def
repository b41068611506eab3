# a core of 1,000 x 833 um with free rows and one cell, far under the utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000040 833000 ) ;

ROW ROW_0 unithd 5520 5440 N DO 2150 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 2150 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 2150 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 2150 BY 1 STEP 460 0 ;

COMPONENTS 1 ;
    - lone sky130_fd_sc_hd__buf_1 + PLACED ( 100000 5440 ) N ;
END COMPONENTS

END DESIGN
