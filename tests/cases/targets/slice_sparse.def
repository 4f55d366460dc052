VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 16 BY 1 STEP 1000 0 ;
ROW ROW_1 asap7sc7p5t 0 1000 FS DO 16 BY 1 STEP 1000 0 ;
ROW ROW_2 asap7sc7p5t 0 2000 N DO 16 BY 1 STEP 1000 0 ;
ROW ROW_3 asap7sc7p5t 0 3000 FS DO 16 BY 1 STEP 1000 0 ;
ROW ROW_4 asap7sc7p5t 0 4000 N DO 16 BY 1 STEP 1000 0 ;
ROW ROW_5 asap7sc7p5t 0 5000 FS DO 16 BY 1 STEP 1000 0 ;
ROW ROW_6 asap7sc7p5t 0 6000 N DO 16 BY 1 STEP 1000 0 ;
ROW ROW_7 asap7sc7p5t 0 7000 FS DO 16 BY 1 STEP 1000 0 ;
ROW ROW_8 asap7sc7p5t 0 8000 N DO 16 BY 1 STEP 1000 0 ;
ROW ROW_9 asap7sc7p5t 0 9000 FS DO 16 BY 1 STEP 1000 0 ;
COMPONENTS 92 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - cell_6 INVx1_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - cell_7 INVx1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - cell_8 INVx1_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - cell_9 INVx1_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - cell_10 INVx1_ASAP7_75t_SL + PLACED ( 10000 0 ) N ;
    - cell_11 INVx1_ASAP7_75t_SL + PLACED ( 11000 0 ) N ;
    - cell_12 INVx1_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - cell_13 INVx1_ASAP7_75t_SL + PLACED ( 13000 0 ) N ;
    - cell_14 INVx1_ASAP7_75t_SL + PLACED ( 14000 0 ) N ;
    - cell_15 INVx1_ASAP7_75t_SL + PLACED ( 15000 0 ) N ;
    - cell_16 INVx1_ASAP7_75t_SL + PLACED ( 0 1000 ) N ;
    - cell_17 INVx1_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - cell_18 INVx1_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - cell_19 INVx1_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - cell_20 INVx1_ASAP7_75t_SL + PLACED ( 4000 1000 ) N ;
    - cell_21 INVx1_ASAP7_75t_SL + PLACED ( 5000 1000 ) N ;
    - cell_22 INVx1_ASAP7_75t_SL + PLACED ( 6000 1000 ) N ;
    - cell_23 INVx1_ASAP7_75t_SL + PLACED ( 7000 1000 ) N ;
    - cell_24 INVx1_ASAP7_75t_SL + PLACED ( 8000 1000 ) N ;
    - cell_25 INVx1_ASAP7_75t_SL + PLACED ( 9000 1000 ) N ;
    - cell_26 INVx1_ASAP7_75t_SL + PLACED ( 10000 1000 ) N ;
    - cell_27 INVx1_ASAP7_75t_SL + PLACED ( 11000 1000 ) N ;
    - cell_28 INVx1_ASAP7_75t_SL + PLACED ( 12000 1000 ) N ;
    - cell_29 INVx1_ASAP7_75t_SL + PLACED ( 13000 1000 ) N ;
    - cell_30 INVx1_ASAP7_75t_R + PLACED ( 14000 1000 ) N ;
    - cell_31 INVx1_ASAP7_75t_R + PLACED ( 15000 1000 ) N ;
    - cell_32 INVx1_ASAP7_75t_R + PLACED ( 0 2000 ) N ;
    - cell_33 INVx1_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - cell_34 INVx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - cell_35 INVx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
    - cell_36 INVx1_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
    - cell_37 INVx1_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
    - cell_38 INVx1_ASAP7_75t_R + PLACED ( 6000 2000 ) N ;
    - cell_39 INVx1_ASAP7_75t_R + PLACED ( 7000 2000 ) N ;
    - cell_40 INVx1_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
    - cell_41 INVx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;
    - cell_42 INVx1_ASAP7_75t_R + PLACED ( 10000 2000 ) N ;
    - cell_43 INVx1_ASAP7_75t_R + PLACED ( 11000 2000 ) N ;
    - cell_44 INVx1_ASAP7_75t_R + PLACED ( 12000 2000 ) N ;
    - cell_45 INVx1_ASAP7_75t_R + PLACED ( 13000 2000 ) N ;
    - cell_46 INVx1_ASAP7_75t_R + PLACED ( 14000 2000 ) N ;
    - cell_47 INVx1_ASAP7_75t_R + PLACED ( 15000 2000 ) N ;
    - cell_48 INVx1_ASAP7_75t_R + PLACED ( 0 3000 ) N ;
    - cell_49 INVx1_ASAP7_75t_R + PLACED ( 1000 3000 ) N ;
    - cell_50 INVx1_ASAP7_75t_R + PLACED ( 2000 3000 ) N ;
    - cell_51 INVx1_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
    - cell_52 INVx1_ASAP7_75t_R + PLACED ( 4000 3000 ) N ;
    - cell_53 INVx1_ASAP7_75t_R + PLACED ( 5000 3000 ) N ;
    - cell_54 INVx1_ASAP7_75t_R + PLACED ( 6000 3000 ) N ;
    - cell_55 INVx1_ASAP7_75t_R + PLACED ( 7000 3000 ) N ;
    - cell_56 INVx1_ASAP7_75t_R + PLACED ( 8000 3000 ) N ;
    - cell_57 INVx1_ASAP7_75t_R + PLACED ( 9000 3000 ) N ;
    - cell_58 INVx1_ASAP7_75t_R + PLACED ( 10000 3000 ) N ;
    - cell_59 INVx1_ASAP7_75t_R + PLACED ( 11000 3000 ) N ;
    - cell_60 INVx1_ASAP7_75t_R + PLACED ( 12000 3000 ) N ;
    - cell_61 INVx1_ASAP7_75t_R + PLACED ( 13000 3000 ) N ;
    - cell_62 INVx1_ASAP7_75t_R + PLACED ( 14000 3000 ) N ;
    - cell_63 INVx1_ASAP7_75t_R + PLACED ( 15000 3000 ) N ;
    - cell_64 INVx1_ASAP7_75t_R + PLACED ( 0 4000 ) N ;
    - cell_65 INVx1_ASAP7_75t_R + PLACED ( 1000 4000 ) N ;
    - cell_66 INVx1_ASAP7_75t_R + PLACED ( 2000 4000 ) N ;
    - cell_67 INVx1_ASAP7_75t_R + PLACED ( 3000 4000 ) N ;
    - cell_68 INVx1_ASAP7_75t_R + PLACED ( 4000 4000 ) N ;
    - cell_69 INVx1_ASAP7_75t_R + PLACED ( 5000 4000 ) N ;
    - cell_70 INVx1_ASAP7_75t_R + PLACED ( 6000 4000 ) N ;
    - cell_71 INVx1_ASAP7_75t_R + PLACED ( 7000 4000 ) N ;
    - cell_72 INVx1_ASAP7_75t_R + PLACED ( 8000 4000 ) N ;
    - cell_73 INVx1_ASAP7_75t_R + PLACED ( 9000 4000 ) N ;
    - cell_74 INVx1_ASAP7_75t_R + PLACED ( 10000 4000 ) N ;
    - cell_75 INVx1_ASAP7_75t_R + PLACED ( 11000 4000 ) N ;
    - cell_76 INVx1_ASAP7_75t_R + PLACED ( 12000 4000 ) N ;
    - cell_77 INVx1_ASAP7_75t_R + PLACED ( 13000 4000 ) N ;
    - cell_78 INVx1_ASAP7_75t_R + PLACED ( 14000 4000 ) N ;
    - cell_79 INVx1_ASAP7_75t_R + PLACED ( 15000 4000 ) N ;
    - cell_80 INVx1_ASAP7_75t_R + PLACED ( 0 5000 ) N ;
    - cell_81 INVx1_ASAP7_75t_R + PLACED ( 1000 5000 ) N ;
    - cell_82 INVx1_ASAP7_75t_R + PLACED ( 2000 5000 ) N ;
    - cell_83 INVx1_ASAP7_75t_R + PLACED ( 3000 5000 ) N ;
    - cell_84 INVx1_ASAP7_75t_R + PLACED ( 4000 5000 ) N ;
    - cell_85 INVx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - cell_86 INVx1_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
    - cell_87 INVx1_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
    - cell_88 INVx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - cell_89 INVx1_ASAP7_75t_R + PLACED ( 9000 5000 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_R + PLACED ( 15000 9000 ) N ;
    - filler_1 FILLERxp5_ASAP7_75t_R + PLACED ( 14000 9000 ) N ;
END COMPONENTS
END DESIGN
