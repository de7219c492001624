# Abstract of abstract_layout.def from flow/abstract.py, edited by hand: a statement that the check does not read
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# The kit's technology LEF has no OVERLAP layer. A tool that reads this file
# only as a cell library drops the layer and the L outline with a warning and
# sees the bounding box, so the outline comes last among the obstructions.
LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

MACRO rpb_top
  CLASS BLOCK ;
  PROPERTY note 1 ;
  FOREIGN rpb_top 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20 BY 16 ;
  # Orientation. Each line gives the origin offset, modulo the grid's period, at
  # which a grid of the block meets the kit's grid laid from the chip's origin.
  # Placed N with its origin on a multiple of 0.768 um in x and 0.768 um in y,
  # the block keeps its pins on their tracks and its reserved tracks on every
  # fourth chip track, in the same phase in both slices. A mirrored copy meets
  # the reserved tracks at the offset given but cannot meet the pin tracks at the
  # same time, so only N is valid and no SYMMETRY statement is given. A rotation
  # would turn M6 and M7 across their preferred directions.
  #   N: M5 pins x 0 mod 0.048, M7 reserved x 0 mod 0.256, M4 pins y 0 mod 0.048, M6 reserved y 0 mod 0.256: fits
  #   FN: M5 pins x 0.04 mod 0.048, M7 reserved x 0.128 mod 0.256, M4 pins y 0 mod 0.048, M6 reserved y 0 mod 0.256: no common offset
  #   FS: M5 pins x 0 mod 0.048, M7 reserved x 0 mod 0.256, M4 pins y 0.008 mod 0.048, M6 reserved y 0.032 mod 0.256: no common offset
  #   S: M5 pins x 0.04 mod 0.048, M7 reserved x 0.128 mod 0.256, M4 pins y 0.008 mod 0.048, M6 reserved y 0.032 mod 0.256: no common offset
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 1 2.8 15 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6 1 6.8 15 ;
    END
  END VSS
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.4 0.3 2.424 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.88 0 2.904 0.3 ;
    END
  END b_out
  PIN c_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.44 8.4 13.464 8.7 ;
    END
  END c_in
  PIN d_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.696 12 11.996 12.024 ;
    END
  END d_out
  OBS
    LAYER M1 DESIGNRULEWIDTH 0.018 ;
      RECT 0 0 20 8.8 ;
      RECT 0 8.8 12.096 16 ;
    LAYER M2 DESIGNRULEWIDTH 0.018 ;
      RECT 0 0 20 8.8 ;
      RECT 0 8.8 12.096 16 ;
    LAYER M3 DESIGNRULEWIDTH 0.018 ;
      RECT 0 0 20 8.8 ;
      RECT 0 8.8 12.096 16 ;
    LAYER M4 DESIGNRULEWIDTH 0.024 ;
      RECT 0 0 20 2.376 ;
      RECT 0.3 2.376 20 2.448 ;
      RECT 0 2.448 20 8.8 ;
      RECT 0 8.8 12.096 11.976 ;
      RECT 0 11.976 11.696 12.048 ;
      RECT 0 12.048 12.096 16 ;
    LAYER M5 DESIGNRULEWIDTH 0.024 ;
      RECT 0 0 2.856 0.3 ;
      RECT 2.928 0 20 0.3 ;
      RECT 0 0.3 20 8.4 ;
      RECT 0 8.4 13.416 8.8 ;
      RECT 13.488 8.4 20 8.8 ;
      RECT 0 8.8 12.096 16 ;
    LAYER M6 DESIGNRULEWIDTH 0.032 ;
      RECT 0 0 20 0.16 ;
      RECT 0 0.256 20 0.416 ;
      RECT 0 0.512 20 0.672 ;
      RECT 0 0.768 20 0.928 ;
      RECT 0 1.024 20 1.184 ;
      RECT 0 1.28 20 1.44 ;
      RECT 0 1.536 20 1.696 ;
      RECT 0 1.792 20 1.952 ;
      RECT 0 2.048 20 2.208 ;
      RECT 0 2.304 20 2.464 ;
      RECT 0 2.56 20 2.72 ;
      RECT 0 2.816 20 2.976 ;
      RECT 0 3.072 20 3.232 ;
      RECT 0 3.328 20 3.488 ;
      RECT 0 3.584 20 3.744 ;
      RECT 0 3.84 20 4 ;
      RECT 0 4.096 20 4.256 ;
      RECT 0 4.352 20 4.512 ;
      RECT 0 4.608 20 4.768 ;
      RECT 0 4.864 20 5.024 ;
      RECT 0 5.12 20 5.28 ;
      RECT 0 5.376 20 5.536 ;
      RECT 0 5.632 20 5.792 ;
      RECT 0 5.888 20 6.048 ;
      RECT 0 6.144 20 6.304 ;
      RECT 0 6.4 20 6.56 ;
      RECT 0 6.656 20 6.816 ;
      RECT 0 6.912 20 7.072 ;
      RECT 0 7.168 20 7.328 ;
      RECT 0 7.424 20 7.584 ;
      RECT 0 7.68 20 7.84 ;
      RECT 0 7.936 20 8.096 ;
      RECT 0 8.192 20 8.352 ;
      RECT 0 8.448 20 8.608 ;
      RECT 0 8.704 20 8.8 ;
      RECT 0 8.8 12.096 8.864 ;
      RECT 0 8.96 12.096 9.12 ;
      RECT 0 9.216 12.096 9.376 ;
      RECT 0 9.472 12.096 9.632 ;
      RECT 0 9.728 12.096 9.888 ;
      RECT 0 9.984 12.096 10.144 ;
      RECT 0 10.24 12.096 10.4 ;
      RECT 0 10.496 12.096 10.656 ;
      RECT 0 10.752 12.096 10.912 ;
      RECT 0 11.008 12.096 11.168 ;
      RECT 0 11.264 12.096 11.424 ;
      RECT 0 11.52 12.096 11.68 ;
      RECT 0 11.776 12.096 11.936 ;
      RECT 0 12.032 12.096 12.192 ;
      RECT 0 12.288 12.096 12.448 ;
      RECT 0 12.544 12.096 12.704 ;
      RECT 0 12.8 12.096 12.96 ;
      RECT 0 13.056 12.096 13.216 ;
      RECT 0 13.312 12.096 13.472 ;
      RECT 0 13.568 12.096 13.728 ;
      RECT 0 13.824 12.096 13.984 ;
      RECT 0 14.08 12.096 14.24 ;
      RECT 0 14.336 12.096 14.496 ;
      RECT 0 14.592 12.096 14.752 ;
      RECT 0 14.848 12.096 15.008 ;
      RECT 0 15.104 12.096 15.264 ;
      RECT 0 15.36 12.096 15.52 ;
      RECT 0 15.616 12.096 15.776 ;
      RECT 0 15.872 12.096 16 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
      RECT 0 0 0.16 16 ;
      RECT 0.256 0 0.416 16 ;
      RECT 0.512 0 0.672 16 ;
      RECT 0.768 0 0.928 16 ;
      RECT 1.024 0 1.184 16 ;
      RECT 1.28 0 1.44 16 ;
      RECT 1.536 0 1.696 16 ;
      RECT 1.792 0 1.952 16 ;
      RECT 2.048 0 2.208 16 ;
      RECT 2.304 0 2.464 16 ;
      RECT 2.56 0 2.72 16 ;
      RECT 2.816 0 2.976 16 ;
      RECT 3.072 0 3.232 16 ;
      RECT 3.328 0 3.488 16 ;
      RECT 3.584 0 3.744 16 ;
      RECT 3.84 0 4 16 ;
      RECT 4.096 0 4.256 16 ;
      RECT 4.352 0 4.512 16 ;
      RECT 4.608 0 4.768 16 ;
      RECT 4.864 0 5.024 16 ;
      RECT 5.12 0 5.28 16 ;
      RECT 5.376 0 5.536 16 ;
      RECT 5.632 0 5.792 16 ;
      RECT 5.888 0 6.048 16 ;
      RECT 6.144 0 6.304 16 ;
      RECT 6.4 0 6.56 16 ;
      RECT 6.656 0 6.816 16 ;
      RECT 6.912 0 7.072 16 ;
      RECT 7.168 0 7.328 16 ;
      RECT 7.424 0 7.584 16 ;
      RECT 7.68 0 7.84 16 ;
      RECT 7.936 0 8.096 16 ;
      RECT 8.192 0 8.352 16 ;
      RECT 8.448 0 8.608 16 ;
      RECT 8.704 0 8.864 16 ;
      RECT 8.96 0 9.12 16 ;
      RECT 9.216 0 9.376 16 ;
      RECT 9.472 0 9.632 16 ;
      RECT 9.728 0 9.888 16 ;
      RECT 9.984 0 10.144 16 ;
      RECT 10.24 0 10.4 16 ;
      RECT 10.496 0 10.656 16 ;
      RECT 10.752 0 10.912 16 ;
      RECT 11.008 0 11.168 16 ;
      RECT 11.264 0 11.424 16 ;
      RECT 11.52 0 11.68 16 ;
      RECT 11.776 0 11.936 16 ;
      RECT 12.032 0 12.192 8.8 ;
      RECT 12.288 0 12.448 8.8 ;
      RECT 12.544 0 12.704 8.8 ;
      RECT 12.8 0 12.96 8.8 ;
      RECT 13.056 0 13.216 8.8 ;
      RECT 13.312 0 13.472 8.8 ;
      RECT 13.568 0 13.728 8.8 ;
      RECT 13.824 0 13.984 8.8 ;
      RECT 14.08 0 14.24 8.8 ;
      RECT 14.336 0 14.496 8.8 ;
      RECT 14.592 0 14.752 8.8 ;
      RECT 14.848 0 15.008 8.8 ;
      RECT 15.104 0 15.264 8.8 ;
      RECT 15.36 0 15.52 8.8 ;
      RECT 15.616 0 15.776 8.8 ;
      RECT 15.872 0 16.032 8.8 ;
      RECT 16.128 0 16.288 8.8 ;
      RECT 16.384 0 16.544 8.8 ;
      RECT 16.64 0 16.8 8.8 ;
      RECT 16.896 0 17.056 8.8 ;
      RECT 17.152 0 17.312 8.8 ;
      RECT 17.408 0 17.568 8.8 ;
      RECT 17.664 0 17.824 8.8 ;
      RECT 17.92 0 18.08 8.8 ;
      RECT 18.176 0 18.336 8.8 ;
      RECT 18.432 0 18.592 8.8 ;
      RECT 18.688 0 18.848 8.8 ;
      RECT 18.944 0 19.104 8.8 ;
      RECT 19.2 0 19.36 8.8 ;
      RECT 19.456 0 19.616 8.8 ;
      RECT 19.712 0 19.872 8.8 ;
      RECT 19.968 0 20 8.8 ;
      RECT 12.032 8.8 12.096 16 ;
    LAYER M8 DESIGNRULEWIDTH 0.04 ;
      RECT 0 0 20 8.8 ;
      RECT 0 8.8 12.096 16 ;
    LAYER OVERLAP ;
      POLYGON 0 0 20 0 20 8.8 12.096 8.8 12.096 16 0 16 ;
  END
END rpb_top

END LIBRARY
