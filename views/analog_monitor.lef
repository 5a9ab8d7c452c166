# Analog monitor abstract. Pin centres lie on the 0.48 um Metal2 grid when the macro's x is a multiple of 0.48 um.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO analog_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN analog_monitor 0 0 ;
  SIZE 200 BY 150 ;
  SYMMETRY X Y ;
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 64.22 148.8 64.42 150 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 69.02 148.8 69.22 150 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 73.82 148.8 74.02 150 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 78.62 148.8 78.82 150 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 83.42 148.8 83.62 150 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 88.22 148.8 88.42 150 ;
    END
  END CODE[5]
  PIN DONE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 93.02 148.8 93.22 150 ;
    END
  END DONE
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 97.82 148.8 98.02 150 ;
    END
  END CLK
  PIN START
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 102.62 148.8 102.82 150 ;
    END
  END START
  PIN SEL
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 107.42 148.8 107.62 150 ;
    END
  END SEL
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 112.22 148.8 112.42 150 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 117.02 148.8 117.22 150 ;
    END
  END CODE[7]
  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 121.82 148.8 122.02 150 ;
    END
  END CODE[8]
  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 126.62 148.8 126.82 150 ;
    END
  END CODE[9]
  PIN CODE[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 131.42 148.8 131.62 150 ;
    END
  END CODE[10]
  PIN CODE[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 136.22 148.8 136.42 150 ;
    END
  END CODE[11]
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 4 138 16 150 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 184 138 196 150 ;
    END
  END AVSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 150 ;
    LAYER Metal3 ;
      RECT 0 0 200 150 ;
    LAYER Metal4 ;
      RECT 0 0 200 150 ;
    LAYER Metal5 ;
      RECT 0 0 200 150 ;
    LAYER Metal2 ;
      RECT 0 0 200 148.5 ;
      RECT 0 148.5 63.92 150 ;
      RECT 64.72 148.5 68.72 150 ;
      RECT 69.52 148.5 73.52 150 ;
      RECT 74.32 148.5 78.32 150 ;
      RECT 79.12 148.5 83.12 150 ;
      RECT 83.92 148.5 87.92 150 ;
      RECT 88.72 148.5 92.72 150 ;
      RECT 93.52 148.5 97.52 150 ;
      RECT 98.32 148.5 102.32 150 ;
      RECT 103.12 148.5 107.12 150 ;
      RECT 107.92 148.5 111.92 150 ;
      RECT 112.72 148.5 116.72 150 ;
      RECT 117.52 148.5 121.52 150 ;
      RECT 122.32 148.5 126.32 150 ;
      RECT 127.12 148.5 131.12 150 ;
      RECT 131.92 148.5 135.92 150 ;
      RECT 136.72 148.5 200 150 ;
    LAYER TopMetal1 ;
      RECT 0 0 200 136.36 ;
      RECT 0 136.36 2.36 150 ;
      RECT 17.64 136.36 182.36 150 ;
      RECT 197.64 136.36 200 150 ;
  END
END analog_monitor

END LIBRARY
