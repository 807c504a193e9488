# written by tests/cases/floorplan_bad/generate.py: a small lane outline for the floorplan check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO dmt_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 36.288 BY 108.864 ;
  PIN lane_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.132 0.000 18.156 0.084 ;
    END
  END lane_clk
  PIN dac_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.884 0.000 10.908 0.084 ;
    END
  END dac_data[0]
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.380 0.000 25.404 0.084 ;
    END
  END adc_data[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.236 108.780 7.260 108.864 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.060 108.780 9.084 108.864 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.708 108.780 12.732 108.864 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.484 108.780 14.508 108.864 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.132 108.780 18.156 108.864 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.956 108.780 19.980 108.864 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.556 108.780 23.580 108.864 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.380 108.780 25.404 108.864 ;
    END
  END scan_out[3]
  OBS
    LAYER M1 ;
      RECT 0 0 36.288 108.864 ;
    LAYER M2 ;
      RECT 0 0 36.288 108.864 ;
    LAYER M3 ;
      RECT 0 0 36.288 108.864 ;
    LAYER M4 ;
      RECT 0 0 36.288 108.864 ;
    LAYER M5 ;
      RECT 0 0 36.288 108.864 ;
    LAYER M6 ;
      RECT 0 0 36.288 108.864 ;
  END
END dmt_lane

END LIBRARY
