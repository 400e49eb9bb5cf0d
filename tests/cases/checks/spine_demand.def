VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrow_spine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 85000 ) ;
TRACKS Y 45 DO 315 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 315 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 315 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 315 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 315 STEP 270 LAYER M2 ;
TRACKS Y 12 DO 1770 STEP 48 LAYER M4 ;
TRACKS Y 16 DO 1328 STEP 64 LAYER M6 ;
COMPONENTS 142 ;
- lower fakeram7_256x32 + FIXED ( 10000 0 ) N ;
- upper fakeram7_256x32 + FIXED ( 10000 43000 ) FS ;
- west0 INVx2_ASAP7_75t_R + PLACED ( 1000 42000 ) N ;
- east0 INVx2_ASAP7_75t_R + PLACED ( 25000 42000 ) N ;
- west1 INVx2_ASAP7_75t_R + PLACED ( 1000 42270 ) N ;
- east1 INVx2_ASAP7_75t_R + PLACED ( 25000 42270 ) N ;
- west2 INVx2_ASAP7_75t_R + PLACED ( 1000 42540 ) N ;
- east2 INVx2_ASAP7_75t_R + PLACED ( 25000 42540 ) N ;
- west3 INVx2_ASAP7_75t_R + PLACED ( 1324 42000 ) N ;
- east3 INVx2_ASAP7_75t_R + PLACED ( 25324 42000 ) N ;
- west4 INVx2_ASAP7_75t_R + PLACED ( 1324 42270 ) N ;
- east4 INVx2_ASAP7_75t_R + PLACED ( 25324 42270 ) N ;
- west5 INVx2_ASAP7_75t_R + PLACED ( 1324 42540 ) N ;
- east5 INVx2_ASAP7_75t_R + PLACED ( 25324 42540 ) N ;
- west6 INVx2_ASAP7_75t_R + PLACED ( 1648 42000 ) N ;
- east6 INVx2_ASAP7_75t_R + PLACED ( 25648 42000 ) N ;
- west7 INVx2_ASAP7_75t_R + PLACED ( 1648 42270 ) N ;
- east7 INVx2_ASAP7_75t_R + PLACED ( 25648 42270 ) N ;
- west8 INVx2_ASAP7_75t_R + PLACED ( 1648 42540 ) N ;
- east8 INVx2_ASAP7_75t_R + PLACED ( 25648 42540 ) N ;
- west9 INVx2_ASAP7_75t_R + PLACED ( 1972 42000 ) N ;
- east9 INVx2_ASAP7_75t_R + PLACED ( 25972 42000 ) N ;
- west10 INVx2_ASAP7_75t_R + PLACED ( 1972 42270 ) N ;
- east10 INVx2_ASAP7_75t_R + PLACED ( 25972 42270 ) N ;
- west11 INVx2_ASAP7_75t_R + PLACED ( 1972 42540 ) N ;
- east11 INVx2_ASAP7_75t_R + PLACED ( 25972 42540 ) N ;
- west12 INVx2_ASAP7_75t_R + PLACED ( 2296 42000 ) N ;
- east12 INVx2_ASAP7_75t_R + PLACED ( 26296 42000 ) N ;
- west13 INVx2_ASAP7_75t_R + PLACED ( 2296 42270 ) N ;
- east13 INVx2_ASAP7_75t_R + PLACED ( 26296 42270 ) N ;
- west14 INVx2_ASAP7_75t_R + PLACED ( 2296 42540 ) N ;
- east14 INVx2_ASAP7_75t_R + PLACED ( 26296 42540 ) N ;
- west15 INVx2_ASAP7_75t_R + PLACED ( 2620 42000 ) N ;
- east15 INVx2_ASAP7_75t_R + PLACED ( 26620 42000 ) N ;
- west16 INVx2_ASAP7_75t_R + PLACED ( 2620 42270 ) N ;
- east16 INVx2_ASAP7_75t_R + PLACED ( 26620 42270 ) N ;
- west17 INVx2_ASAP7_75t_R + PLACED ( 2620 42540 ) N ;
- east17 INVx2_ASAP7_75t_R + PLACED ( 26620 42540 ) N ;
- west18 INVx2_ASAP7_75t_R + PLACED ( 2944 42000 ) N ;
- east18 INVx2_ASAP7_75t_R + PLACED ( 26944 42000 ) N ;
- west19 INVx2_ASAP7_75t_R + PLACED ( 2944 42270 ) N ;
- east19 INVx2_ASAP7_75t_R + PLACED ( 26944 42270 ) N ;
- west20 INVx2_ASAP7_75t_R + PLACED ( 2944 42540 ) N ;
- east20 INVx2_ASAP7_75t_R + PLACED ( 26944 42540 ) N ;
- west21 INVx2_ASAP7_75t_R + PLACED ( 3268 42000 ) N ;
- east21 INVx2_ASAP7_75t_R + PLACED ( 27268 42000 ) N ;
- west22 INVx2_ASAP7_75t_R + PLACED ( 3268 42270 ) N ;
- east22 INVx2_ASAP7_75t_R + PLACED ( 27268 42270 ) N ;
- west23 INVx2_ASAP7_75t_R + PLACED ( 3268 42540 ) N ;
- east23 INVx2_ASAP7_75t_R + PLACED ( 27268 42540 ) N ;
- west24 INVx2_ASAP7_75t_R + PLACED ( 3592 42000 ) N ;
- east24 INVx2_ASAP7_75t_R + PLACED ( 27592 42000 ) N ;
- west25 INVx2_ASAP7_75t_R + PLACED ( 3592 42270 ) N ;
- east25 INVx2_ASAP7_75t_R + PLACED ( 27592 42270 ) N ;
- west26 INVx2_ASAP7_75t_R + PLACED ( 3592 42540 ) N ;
- east26 INVx2_ASAP7_75t_R + PLACED ( 27592 42540 ) N ;
- west27 INVx2_ASAP7_75t_R + PLACED ( 3916 42000 ) N ;
- east27 INVx2_ASAP7_75t_R + PLACED ( 27916 42000 ) N ;
- west28 INVx2_ASAP7_75t_R + PLACED ( 3916 42270 ) N ;
- east28 INVx2_ASAP7_75t_R + PLACED ( 27916 42270 ) N ;
- west29 INVx2_ASAP7_75t_R + PLACED ( 3916 42540 ) N ;
- east29 INVx2_ASAP7_75t_R + PLACED ( 27916 42540 ) N ;
- west30 INVx2_ASAP7_75t_R + PLACED ( 4240 42000 ) N ;
- east30 INVx2_ASAP7_75t_R + PLACED ( 28240 42000 ) N ;
- west31 INVx2_ASAP7_75t_R + PLACED ( 4240 42270 ) N ;
- east31 INVx2_ASAP7_75t_R + PLACED ( 28240 42270 ) N ;
- west32 INVx2_ASAP7_75t_R + PLACED ( 4240 42540 ) N ;
- east32 INVx2_ASAP7_75t_R + PLACED ( 28240 42540 ) N ;
- west33 INVx2_ASAP7_75t_R + PLACED ( 4564 42000 ) N ;
- east33 INVx2_ASAP7_75t_R + PLACED ( 28564 42000 ) N ;
- west34 INVx2_ASAP7_75t_R + PLACED ( 4564 42270 ) N ;
- east34 INVx2_ASAP7_75t_R + PLACED ( 28564 42270 ) N ;
- west35 INVx2_ASAP7_75t_R + PLACED ( 4564 42540 ) N ;
- east35 INVx2_ASAP7_75t_R + PLACED ( 28564 42540 ) N ;
- west36 INVx2_ASAP7_75t_R + PLACED ( 4888 42000 ) N ;
- east36 INVx2_ASAP7_75t_R + PLACED ( 28888 42000 ) N ;
- west37 INVx2_ASAP7_75t_R + PLACED ( 4888 42270 ) N ;
- east37 INVx2_ASAP7_75t_R + PLACED ( 28888 42270 ) N ;
- west38 INVx2_ASAP7_75t_R + PLACED ( 4888 42540 ) N ;
- east38 INVx2_ASAP7_75t_R + PLACED ( 28888 42540 ) N ;
- west39 INVx2_ASAP7_75t_R + PLACED ( 5212 42000 ) N ;
- east39 INVx2_ASAP7_75t_R + PLACED ( 29212 42000 ) N ;
- west40 INVx2_ASAP7_75t_R + PLACED ( 5212 42270 ) N ;
- east40 INVx2_ASAP7_75t_R + PLACED ( 29212 42270 ) N ;
- west41 INVx2_ASAP7_75t_R + PLACED ( 5212 42540 ) N ;
- east41 INVx2_ASAP7_75t_R + PLACED ( 29212 42540 ) N ;
- west42 INVx2_ASAP7_75t_R + PLACED ( 5536 42000 ) N ;
- east42 INVx2_ASAP7_75t_R + PLACED ( 29536 42000 ) N ;
- west43 INVx2_ASAP7_75t_R + PLACED ( 5536 42270 ) N ;
- east43 INVx2_ASAP7_75t_R + PLACED ( 29536 42270 ) N ;
- west44 INVx2_ASAP7_75t_R + PLACED ( 5536 42540 ) N ;
- east44 INVx2_ASAP7_75t_R + PLACED ( 29536 42540 ) N ;
- west45 INVx2_ASAP7_75t_R + PLACED ( 5860 42000 ) N ;
- east45 INVx2_ASAP7_75t_R + PLACED ( 29860 42000 ) N ;
- west46 INVx2_ASAP7_75t_R + PLACED ( 5860 42270 ) N ;
- east46 INVx2_ASAP7_75t_R + PLACED ( 29860 42270 ) N ;
- west47 INVx2_ASAP7_75t_R + PLACED ( 5860 42540 ) N ;
- east47 INVx2_ASAP7_75t_R + PLACED ( 29860 42540 ) N ;
- west48 INVx2_ASAP7_75t_R + PLACED ( 6184 42000 ) N ;
- east48 INVx2_ASAP7_75t_R + PLACED ( 30184 42000 ) N ;
- west49 INVx2_ASAP7_75t_R + PLACED ( 6184 42270 ) N ;
- east49 INVx2_ASAP7_75t_R + PLACED ( 30184 42270 ) N ;
- west50 INVx2_ASAP7_75t_R + PLACED ( 6184 42540 ) N ;
- east50 INVx2_ASAP7_75t_R + PLACED ( 30184 42540 ) N ;
- west51 INVx2_ASAP7_75t_R + PLACED ( 6508 42000 ) N ;
- east51 INVx2_ASAP7_75t_R + PLACED ( 30508 42000 ) N ;
- west52 INVx2_ASAP7_75t_R + PLACED ( 6508 42270 ) N ;
- east52 INVx2_ASAP7_75t_R + PLACED ( 30508 42270 ) N ;
- west53 INVx2_ASAP7_75t_R + PLACED ( 6508 42540 ) N ;
- east53 INVx2_ASAP7_75t_R + PLACED ( 30508 42540 ) N ;
- west54 INVx2_ASAP7_75t_R + PLACED ( 6832 42000 ) N ;
- east54 INVx2_ASAP7_75t_R + PLACED ( 30832 42000 ) N ;
- west55 INVx2_ASAP7_75t_R + PLACED ( 6832 42270 ) N ;
- east55 INVx2_ASAP7_75t_R + PLACED ( 30832 42270 ) N ;
- west56 INVx2_ASAP7_75t_R + PLACED ( 6832 42540 ) N ;
- east56 INVx2_ASAP7_75t_R + PLACED ( 30832 42540 ) N ;
- west57 INVx2_ASAP7_75t_R + PLACED ( 7156 42000 ) N ;
- east57 INVx2_ASAP7_75t_R + PLACED ( 31156 42000 ) N ;
- west58 INVx2_ASAP7_75t_R + PLACED ( 7156 42270 ) N ;
- east58 INVx2_ASAP7_75t_R + PLACED ( 31156 42270 ) N ;
- west59 INVx2_ASAP7_75t_R + PLACED ( 7156 42540 ) N ;
- east59 INVx2_ASAP7_75t_R + PLACED ( 31156 42540 ) N ;
- west60 INVx2_ASAP7_75t_R + PLACED ( 7480 42000 ) N ;
- east60 INVx2_ASAP7_75t_R + PLACED ( 31480 42000 ) N ;
- west61 INVx2_ASAP7_75t_R + PLACED ( 7480 42270 ) N ;
- east61 INVx2_ASAP7_75t_R + PLACED ( 31480 42270 ) N ;
- west62 INVx2_ASAP7_75t_R + PLACED ( 7480 42540 ) N ;
- east62 INVx2_ASAP7_75t_R + PLACED ( 31480 42540 ) N ;
- west63 INVx2_ASAP7_75t_R + PLACED ( 7804 42000 ) N ;
- east63 INVx2_ASAP7_75t_R + PLACED ( 31804 42000 ) N ;
- west64 INVx2_ASAP7_75t_R + PLACED ( 7804 42270 ) N ;
- east64 INVx2_ASAP7_75t_R + PLACED ( 31804 42270 ) N ;
- west65 INVx2_ASAP7_75t_R + PLACED ( 7804 42540 ) N ;
- east65 INVx2_ASAP7_75t_R + PLACED ( 31804 42540 ) N ;
- west66 INVx2_ASAP7_75t_R + PLACED ( 8128 42000 ) N ;
- east66 INVx2_ASAP7_75t_R + PLACED ( 32128 42000 ) N ;
- west67 INVx2_ASAP7_75t_R + PLACED ( 8128 42270 ) N ;
- east67 INVx2_ASAP7_75t_R + PLACED ( 32128 42270 ) N ;
- west68 INVx2_ASAP7_75t_R + PLACED ( 8128 42540 ) N ;
- east68 INVx2_ASAP7_75t_R + PLACED ( 32128 42540 ) N ;
- west69 INVx2_ASAP7_75t_R + PLACED ( 8452 42000 ) N ;
- east69 INVx2_ASAP7_75t_R + PLACED ( 32452 42000 ) N ;
END COMPONENTS
NETS 70 ;
- across0 ( west0 Y ) ( east0 A ) ;
- across1 ( west1 Y ) ( east1 A ) ;
- across2 ( west2 Y ) ( east2 A ) ;
- across3 ( west3 Y ) ( east3 A ) ;
- across4 ( west4 Y ) ( east4 A ) ;
- across5 ( west5 Y ) ( east5 A ) ;
- across6 ( west6 Y ) ( east6 A ) ;
- across7 ( west7 Y ) ( east7 A ) ;
- across8 ( west8 Y ) ( east8 A ) ;
- across9 ( west9 Y ) ( east9 A ) ;
- across10 ( west10 Y ) ( east10 A ) ;
- across11 ( west11 Y ) ( east11 A ) ;
- across12 ( west12 Y ) ( east12 A ) ;
- across13 ( west13 Y ) ( east13 A ) ;
- across14 ( west14 Y ) ( east14 A ) ;
- across15 ( west15 Y ) ( east15 A ) ;
- across16 ( west16 Y ) ( east16 A ) ;
- across17 ( west17 Y ) ( east17 A ) ;
- across18 ( west18 Y ) ( east18 A ) ;
- across19 ( west19 Y ) ( east19 A ) ;
- across20 ( west20 Y ) ( east20 A ) ;
- across21 ( west21 Y ) ( east21 A ) ;
- across22 ( west22 Y ) ( east22 A ) ;
- across23 ( west23 Y ) ( east23 A ) ;
- across24 ( west24 Y ) ( east24 A ) ;
- across25 ( west25 Y ) ( east25 A ) ;
- across26 ( west26 Y ) ( east26 A ) ;
- across27 ( west27 Y ) ( east27 A ) ;
- across28 ( west28 Y ) ( east28 A ) ;
- across29 ( west29 Y ) ( east29 A ) ;
- across30 ( west30 Y ) ( east30 A ) ;
- across31 ( west31 Y ) ( east31 A ) ;
- across32 ( west32 Y ) ( east32 A ) ;
- across33 ( west33 Y ) ( east33 A ) ;
- across34 ( west34 Y ) ( east34 A ) ;
- across35 ( west35 Y ) ( east35 A ) ;
- across36 ( west36 Y ) ( east36 A ) ;
- across37 ( west37 Y ) ( east37 A ) ;
- across38 ( west38 Y ) ( east38 A ) ;
- across39 ( west39 Y ) ( east39 A ) ;
- across40 ( west40 Y ) ( east40 A ) ;
- across41 ( west41 Y ) ( east41 A ) ;
- across42 ( west42 Y ) ( east42 A ) ;
- across43 ( west43 Y ) ( east43 A ) ;
- across44 ( west44 Y ) ( east44 A ) ;
- across45 ( west45 Y ) ( east45 A ) ;
- across46 ( west46 Y ) ( east46 A ) ;
- across47 ( west47 Y ) ( east47 A ) ;
- across48 ( west48 Y ) ( east48 A ) ;
- across49 ( west49 Y ) ( east49 A ) ;
- across50 ( west50 Y ) ( east50 A ) ;
- across51 ( west51 Y ) ( east51 A ) ;
- across52 ( west52 Y ) ( east52 A ) ;
- across53 ( west53 Y ) ( east53 A ) ;
- across54 ( west54 Y ) ( east54 A ) ;
- across55 ( west55 Y ) ( east55 A ) ;
- across56 ( west56 Y ) ( east56 A ) ;
- across57 ( west57 Y ) ( east57 A ) ;
- across58 ( west58 Y ) ( east58 A ) ;
- across59 ( west59 Y ) ( east59 A ) ;
- across60 ( west60 Y ) ( east60 A ) ;
- across61 ( west61 Y ) ( east61 A ) ;
- across62 ( west62 Y ) ( east62 A ) ;
- across63 ( west63 Y ) ( east63 A ) ;
- across64 ( west64 Y ) ( east64 A ) ;
- across65 ( west65 Y ) ( east65 A ) ;
- across66 ( west66 Y ) ( east66 A ) ;
- across67 ( west67 Y ) ( east67 A ) ;
- across68 ( west68 Y ) ( east68 A ) ;
- across69 ( west69 Y ) ( east69 A ) ;
END NETS
END DESIGN
