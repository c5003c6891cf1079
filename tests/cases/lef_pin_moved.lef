# The base case with its pins in the other order and pin y one track higher
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN y
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT  9.9 1.2 10 1.3 ;
    END
  END y
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.1 1.1 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT  0 0 10 10 ;
  END
END block
END LIBRARY
