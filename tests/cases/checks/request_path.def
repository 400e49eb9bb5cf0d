# the request-path registers and u_part0 and u_part2 of release 1.2's top (run signoff-6),
# a layout that puts two stages of column 3 460 um apart: a bad input for request_path.py
VERSION 5.8 ;
DESIGN me_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 921834 295110 ) ;
COMPONENTS 86 ;
    - u_part0 me_part + FIXED ( 40032 152543 ) N ;
    - u_part1 me_part + FIXED ( 40032 169 ) FS ;
    - u_part2 me_part + FIXED ( 262848 152543 ) N ;
    - u_part3 me_part + FIXED ( 262848 169 ) FS ;
    - u_request_path.cur_request\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 18306 270 ) S ;
    - u_request_path.cur_request\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 33912 270 ) S ;
    - u_request_path.cur_request\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 13878 270 ) S ;
    - u_request_path.cur_request\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 918 270 ) FS ;
    - u_request_path.cur_request\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 3996 0 ) N ;
    - u_request_path.cur_request\[5\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_R + PLACED ( 4158 270 ) FS ;
    - u_request_path.cur_request\[6\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 35370 270 ) S ;
    - u_request_path.cur_request\[7\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 32508 270 ) FS ;
    - u_request_path.g_column\[0\].stage\[0\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 33534 110430 ) S ;
    - u_request_path.g_column\[0\].stage\[0\]\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 37368 127710 ) FS ;
    - u_request_path.g_column\[0\].stage\[0\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 37314 143910 ) S ;
    - u_request_path.g_column\[0\].stage\[0\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 33210 83700 ) FN ;
    - u_request_path.g_column\[0\].stage\[0\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 33426 83970 ) S ;
    - u_request_path.g_column\[0\].stage\[0\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 25002 142290 ) S ;
    - u_request_path.g_column\[1\].stage\[0\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 232848 147150 ) S ;
    - u_request_path.g_column\[1\].stage\[0\]\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 234684 147150 ) S ;
    - u_request_path.g_column\[1\].stage\[0\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 232470 146070 ) S ;
    - u_request_path.g_column\[1\].stage\[0\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 203310 143640 ) N ;
    - u_request_path.g_column\[1\].stage\[0\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 37368 143100 ) FN ;
    - u_request_path.g_column\[1\].stage\[0\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 37368 143370 ) S ;
    - u_request_path.g_column\[1\].stage\[1\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 36450 142830 ) FS ;
    - u_request_path.g_column\[1\].stage\[1\]\[1\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_R + PLACED ( 201474 144180 ) N ;
    - u_request_path.g_column\[1\].stage\[1\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 213570 145260 ) N ;
    - u_request_path.g_column\[1\].stage\[1\]\[3\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_R + PLACED ( 200556 143910 ) FS ;
    - u_request_path.g_column\[1\].stage\[1\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 34722 142830 ) S ;
    - u_request_path.g_column\[1\].stage\[1\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 35154 142560 ) FN ;
    - u_request_path.g_column\[2\].stage\[0\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 253692 147150 ) S ;
    - u_request_path.g_column\[2\].stage\[0\]\[1\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_R + PLACED ( 320868 147960 ) FN ;
    - u_request_path.g_column\[2\].stage\[0\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 385128 146880 ) N ;
    - u_request_path.g_column\[2\].stage\[0\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 253746 143910 ) S ;
    - u_request_path.g_column\[2\].stage\[0\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 253908 144180 ) FN ;
    - u_request_path.g_column\[2\].stage\[0\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 253746 144990 ) FS ;
    - u_request_path.g_column\[2\].stage\[1\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 232578 144990 ) S ;
    - u_request_path.g_column\[2\].stage\[1\]\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 241488 145800 ) N ;
    - u_request_path.g_column\[2\].stage\[1\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 226854 145260 ) FN ;
    - u_request_path.g_column\[2\].stage\[1\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 206388 143640 ) N ;
    - u_request_path.g_column\[2\].stage\[1\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 210816 143640 ) N ;
    - u_request_path.g_column\[2\].stage\[1\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 235548 145260 ) N ;
    - u_request_path.g_column\[2\].stage\[2\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 202014 143910 ) S ;
    - u_request_path.g_column\[2\].stage\[2\]\[1\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_R + PLACED ( 199692 143370 ) S ;
    - u_request_path.g_column\[2\].stage\[2\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 221292 144450 ) S ;
    - u_request_path.g_column\[2\].stage\[2\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 196830 143640 ) FN ;
    - u_request_path.g_column\[2\].stage\[2\]\[4\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_R + PLACED ( 201960 144450 ) S ;
    - u_request_path.g_column\[2\].stage\[2\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 235440 143910 ) S ;
    - u_request_path.g_column\[3\].stage\[0\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 417582 151470 ) S ;
    - u_request_path.g_column\[3\].stage\[0\]\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 418608 150660 ) FN ;
    - u_request_path.g_column\[3\].stage\[0\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 416934 150930 ) S ;
    - u_request_path.g_column\[3\].stage\[0\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 545130 144720 ) FN ;
    - u_request_path.g_column\[3\].stage\[0\]\[4\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_L + PLACED ( 545076 143910 ) S ;
    - u_request_path.g_column\[3\].stage\[0\]\[5\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_SL + PLACED ( 714096 143910 ) FS ;
    - u_request_path.g_column\[3\].stage\[1\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 394200 147150 ) FS ;
    - u_request_path.g_column\[3\].stage\[1\]\[1\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_R + PLACED ( 341064 147960 ) FN ;
    - u_request_path.g_column\[3\].stage\[1\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 250884 147420 ) FN ;
    - u_request_path.g_column\[3\].stage\[1\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 219618 143640 ) FN ;
    - u_request_path.g_column\[3\].stage\[1\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 232416 143910 ) S ;
    - u_request_path.g_column\[3\].stage\[1\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 253530 145800 ) N ;
    - u_request_path.g_column\[3\].stage\[2\]\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 240300 146070 ) S ;
    - u_request_path.g_column\[3\].stage\[2\]\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 237438 146340 ) FN ;
    - u_request_path.g_column\[3\].stage\[2\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 234144 145260 ) N ;
    - u_request_path.g_column\[3\].stage\[2\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 204984 143640 ) N ;
    - u_request_path.g_column\[3\].stage\[2\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 207900 143370 ) S ;
    - u_request_path.g_column\[3\].stage\[2\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 235818 146070 ) S ;
    - u_request_path.g_column\[3\].stage\[3\]\[0\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_R + PLACED ( 234576 143640 ) FN ;
    - u_request_path.g_column\[3\].stage\[3\]\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 197694 143370 ) S ;
    - u_request_path.g_column\[3\].stage\[3\]\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 226962 144990 ) S ;
    - u_request_path.g_column\[3\].stage\[3\]\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 201582 143640 ) FN ;
    - u_request_path.g_column\[3\].stage\[3\]\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 198234 143640 ) FN ;
    - u_request_path.g_column\[3\].stage\[3\]\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 223074 143640 ) FN ;
    - u_request_path.rc_request\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 17604 144450 ) S ;
    - u_request_path.rc_request\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 15444 141750 ) S ;
    - u_request_path.rc_request\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_SL + PLACED ( 207900 145800 ) FN ;
    - u_request_path.rc_request\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 35262 142290 ) S ;
    - u_request_path.rc_request\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_SL + PLACED ( 209736 143910 ) S ;
    - u_request_path.rc_request\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_SL + PLACED ( 199152 144180 ) FN ;
    - u_request_path.rc_request\[6\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_SL + PLACED ( 209034 144990 ) S ;
    - u_request_path.rc_request\[7\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_SL + PLACED ( 217404 144450 ) S ;
    - u_request_path.ref_request\[0\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 19710 270 ) FS ;
    - u_request_path.ref_request\[1\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 22950 270 ) S ;
    - u_request_path.ref_request\[2\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 5886 270 ) S ;
    - u_request_path.ref_request\[3\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 27756 270 ) FS ;
    - u_request_path.ref_request\[4\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 31104 270 ) FS ;
    - u_request_path.ref_request\[5\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 9828 270 ) FS ;
    - u_request_path.ref_request\[6\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 15282 270 ) FS ;
    - u_request_path.ref_request\[7\]$_SDFF_PP0_ SDFHx2_ASAP7_75t_R + PLACED ( 8208 270 ) FS ;
    - u_reset_ctrl.spine_reset_n\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 34020 124470 ) FS ;
END COMPONENTS
END DESIGN
