# ------------------------------------------------------------------------------
# channel_wide.def
# Four slices with a 14.3 um channel between left and right
# ------------------------------------------------------------------------------

# The east slices sit 4 um further east than in the floorplan, which leaves
# 14.314 um between the 143.586 um slices, over the 12 um limit.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 301486 174960 ) ;

COMPONENTS 4 ;
    - u_slice0 pfe_slice + FIXED ( 0 6480 ) N ;
    - u_slice1 pfe_slice + FIXED ( 157900 6480 ) FN ;
    - u_slice2 pfe_slice + FIXED ( 0 118800 ) FS ;
    - u_slice3 pfe_slice + FIXED ( 157900 118800 ) S ;
END COMPONENTS

END DESIGN
