VERSION 5.8 ;
DESIGN dmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 601722 374490 ) ;
COMPONENTS 8 ;
    - u_slice_0 dmu_slice + FIXED ( 11664 192240 ) N ;
    - u_slice_1 dmu_slice + FIXED ( 161136 192240 ) N ;
    - u_slice_2 dmu_slice + FIXED ( 312754 192240 ) FN ;
    - u_slice_3 dmu_slice + FIXED ( 460026 192240 ) FN ;
    - u_slice_4 dmu_slice + FIXED ( 11664 9990 ) FS ;
    - u_slice_5 dmu_slice + FIXED ( 161136 9990 ) FS ;
    - u_slice_6 dmu_slice + FIXED ( 312754 9990 ) S ;
    - u_slice_7 dmu_slice + FIXED ( 460026 9990 ) S ;
END COMPONENTS
END DESIGN
