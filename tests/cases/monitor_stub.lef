# Placeholder of the card's process and thermal monitor, written for the four-copy trial
# It stands in for the real monitor, whose abstract the card supplies later. Each copy of the
# slice takes one inside its keep-out at (84.672, 78.336), so its M7 supply pins lie under the
# slice's M8 supply pins of the keep-out and its signal pins face the monitor corridor.
# The signal pins are on M4, the only layer that the corridor leaves open to the card.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO monitor_stub
  CLASS BLOCK ;
  FOREIGN monitor_stub 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.192 0.096 0.216 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.336 0.096 0.360 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.480 0.096 0.504 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.624 0.096 0.648 ;
    END
  END cfg[3]
  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.768 0.096 0.792 ;
    END
  END cfg[4]
  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.912 0.096 0.936 ;
    END
  END cfg[5]
  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.056 0.096 1.080 ;
    END
  END cfg[6]
  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.200 0.096 1.224 ;
    END
  END cfg[7]
  PIN sense[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.344 0.096 1.368 ;
    END
  END sense[0]
  PIN sense[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.488 0.096 1.512 ;
    END
  END sense[1]
  PIN sense[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.632 0.096 1.656 ;
    END
  END sense[2]
  PIN sense[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.776 0.096 1.800 ;
    END
  END sense[3]
  PIN sense[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.920 0.096 1.944 ;
    END
  END sense[4]
  PIN sense[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.064 0.096 2.088 ;
    END
  END sense[5]
  PIN sense[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.208 0.096 2.232 ;
    END
  END sense[6]
  PIN sense[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.352 0.096 2.376 ;
    END
  END sense[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.000 6.024 19.000 7.624 ;
        RECT 1.000 16.824 19.000 18.424 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1.000 0.624 19.000 2.224 ;
        RECT 1.000 11.424 19.000 13.024 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.300 0.000 20.000 20.000 ;
      RECT 0.000 2.600 0.300 20.000 ;
    LAYER M2 ;
      RECT 0.300 0.000 20.000 20.000 ;
      RECT 0.000 2.600 0.300 20.000 ;
    LAYER M3 ;
      RECT 0.300 0.000 20.000 20.000 ;
      RECT 0.000 2.600 0.300 20.000 ;
    LAYER M4 ;
      RECT 0.300 0.000 20.000 20.000 ;
      RECT 0.000 2.600 0.300 20.000 ;
    LAYER M5 ;
      RECT 0.300 0.000 20.000 20.000 ;
      RECT 0.000 2.600 0.300 20.000 ;
    LAYER M6 ;
      RECT 0.300 0.000 20.000 20.000 ;
      RECT 0.000 2.600 0.300 20.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 20.000 0.524 ;
      RECT 0.000 0.524 0.900 2.324 ;
      RECT 19.100 0.524 20.000 2.324 ;
      RECT 0.000 2.324 20.000 5.924 ;
      RECT 0.000 5.924 0.900 7.724 ;
      RECT 19.100 5.924 20.000 7.724 ;
      RECT 0.000 7.724 20.000 11.324 ;
      RECT 0.000 11.324 0.900 13.124 ;
      RECT 19.100 11.324 20.000 13.124 ;
      RECT 0.000 13.124 20.000 16.724 ;
      RECT 0.000 16.724 0.900 18.524 ;
      RECT 19.100 16.724 20.000 18.524 ;
      RECT 0.000 18.524 20.000 20.000 ;
  END
END monitor_stub

END LIBRARY
