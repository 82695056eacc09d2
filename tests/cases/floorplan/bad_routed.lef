# Outline of the partition for the routed floorplan fixtures
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO acq_corr
  CLASS BLOCK ;
  SIZE 1433.28 BY 918.54 ;
  OBS
    LAYER Metal1 ;
      RECT 0 0 1433.28 918.54 ;
    LAYER TopMetal2 ;
      RECT 0 0 1433.28 918.54 ;
  END
END acq_corr

END LIBRARY
