VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.1 1.1 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT  9.9 1 10 1.1 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT  0 0 10 10 ;
  END
END block
END LIBRARY
