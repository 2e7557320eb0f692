VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mctf_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mctf_pll 0 0 ;
  SIZE 28.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 27.760 20.976 28.000 21.000 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 27.760 15.984 28.000 16.008 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 12.000 28.000 12.024 ;
    END
  END lock
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 9.984 28.000 10.008 ;
    END
  END reset
  PIN code[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 9.120 28.000 9.144 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 8.736 28.000 8.760 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 8.352 28.000 8.376 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 7.968 28.000 7.992 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 7.584 28.000 7.608 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 7.200 28.000 7.224 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 6.816 28.000 6.840 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 6.432 28.000 6.456 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 6.048 28.000 6.072 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 5.664 28.000 5.688 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 5.280 28.000 5.304 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.760 4.896 28.000 4.920 ;
    END
  END code[11]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.728 0.000 2.272 24.000 ;
        RECT 9.792 0.000 10.336 24.000 ;
        RECT 17.856 0.000 18.400 24.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 5.760 0.000 6.304 24.000 ;
        RECT 13.824 0.000 14.368 24.000 ;
        RECT 21.888 0.000 22.432 24.000 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 28.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 28.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 28.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 27.688 24.000 ;
      RECT 27.688 0.000 28.000 4.848 ;
      RECT 27.688 4.968 28.000 5.232 ;
      RECT 27.688 5.352 28.000 5.616 ;
      RECT 27.688 5.736 28.000 6.000 ;
      RECT 27.688 6.120 28.000 6.384 ;
      RECT 27.688 6.504 28.000 6.768 ;
      RECT 27.688 6.888 28.000 7.152 ;
      RECT 27.688 7.272 28.000 7.536 ;
      RECT 27.688 7.656 28.000 7.920 ;
      RECT 27.688 8.040 28.000 8.304 ;
      RECT 27.688 8.424 28.000 8.688 ;
      RECT 27.688 8.808 28.000 9.072 ;
      RECT 27.688 9.192 28.000 9.936 ;
      RECT 27.688 10.056 28.000 11.952 ;
      RECT 27.688 12.072 28.000 15.936 ;
      RECT 27.688 16.056 28.000 20.928 ;
      RECT 27.688 21.048 28.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 28.000 24.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 28.000 24.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 1.656 24.000 ;
      RECT 2.344 0.000 5.688 24.000 ;
      RECT 6.376 0.000 9.720 24.000 ;
      RECT 10.408 0.000 13.752 24.000 ;
      RECT 14.440 0.000 17.784 24.000 ;
      RECT 18.472 0.000 21.816 24.000 ;
      RECT 22.504 0.000 28.000 24.000 ;
  END
END mctf_pll

END LIBRARY
