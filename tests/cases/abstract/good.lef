VERSION 5.8 ;
MACRO small
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER met2 ;
        RECT 10 59.5 10.14 60 ;
    END
  END a
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 5 50 95 51.6 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
     RECT 0 0 100 40 ;
     RECT 0 40 60 60 ;
    LAYER met5 ;
     RECT 0 0 100 40 ;
     RECT 0 40 60 60 ;
  END
END small
END LIBRARY
