# ----------------------------------------------------------------------
# dfc.def
# Placed layout with planted floorplan and scan faults
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 600000 ) ;
ROW ROW_0 unithd 20240 21760 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 24480 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 20240 27200 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 20240 29920 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 20240 32640 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 20240 35360 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 20240 38080 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 20240 40800 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 20240 43520 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 20240 46240 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 20240 48960 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 20240 51680 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 20240 54400 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 20240 57120 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 20240 59840 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 20240 62560 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 20240 65280 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 20240 68000 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 20240 70720 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 20240 73440 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 20240 76160 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 20240 78880 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 20240 81600 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 20240 84320 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 20240 87040 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 20240 89760 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 20240 92480 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 20240 95200 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 20240 97920 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 20240 100640 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 20240 103360 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 20240 106080 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 20240 108800 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 20240 111520 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 20240 114240 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 20240 116960 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 20240 119680 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 20240 122400 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 20240 125120 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 20240 127840 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_40 unithd 20240 130560 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 20240 133280 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_42 unithd 20240 136000 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_43 unithd 20240 138720 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_44 unithd 20240 141440 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_45 unithd 20240 144160 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_46 unithd 20240 146880 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_47 unithd 20240 149600 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_48 unithd 20240 152320 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_49 unithd 20240 155040 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_50 unithd 20240 157760 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_51 unithd 20240 160480 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_52 unithd 20240 163200 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_53 unithd 20240 165920 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_54 unithd 20240 168640 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_55 unithd 20240 171360 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_56 unithd 20240 174080 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_57 unithd 20240 176800 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_58 unithd 20240 179520 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_59 unithd 20240 182240 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_60 unithd 20240 184960 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_61 unithd 20240 187680 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_62 unithd 20240 190400 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_63 unithd 20240 193120 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_64 unithd 20240 195840 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_65 unithd 20240 198560 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_66 unithd 20240 201280 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_67 unithd 20240 204000 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_68 unithd 20240 206720 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_69 unithd 20240 209440 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_70 unithd 20240 212160 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_71 unithd 20240 214880 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_72 unithd 20240 217600 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_73 unithd 20240 220320 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_74 unithd 20240 223040 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_75 unithd 20240 225760 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_76 unithd 20240 228480 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_77 unithd 20240 231200 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_78 unithd 20240 233920 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_79 unithd 20240 236640 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_80 unithd 20240 239360 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_81 unithd 20240 242080 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_82 unithd 20240 244800 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_83 unithd 20240 247520 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_84 unithd 20240 250240 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_85 unithd 20240 252960 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_86 unithd 20240 255680 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_87 unithd 20240 258400 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_88 unithd 20240 261120 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_89 unithd 20240 263840 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_90 unithd 20240 266560 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_91 unithd 20240 269280 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_92 unithd 20240 272000 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_93 unithd 20240 274720 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_94 unithd 20240 277440 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_95 unithd 20240 280160 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_96 unithd 20240 282880 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_97 unithd 20240 285600 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_98 unithd 20240 288320 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_99 unithd 20240 291040 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_100 unithd 20240 293760 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_101 unithd 20240 296480 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_102 unithd 20240 299200 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_103 unithd 20240 301920 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_104 unithd 20240 304640 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_105 unithd 20240 307360 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_106 unithd 20240 310080 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_107 unithd 20240 312800 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_108 unithd 20240 315520 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_109 unithd 20240 318240 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_110 unithd 20240 320960 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_111 unithd 20240 323680 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_112 unithd 20240 326400 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_113 unithd 20240 329120 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_114 unithd 20240 331840 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_115 unithd 20240 334560 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_116 unithd 20240 337280 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_117 unithd 20240 340000 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_118 unithd 20240 342720 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_119 unithd 20240 345440 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_120 unithd 20240 348160 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_121 unithd 20240 350880 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_122 unithd 20240 353600 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_123 unithd 20240 356320 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_124 unithd 20240 359040 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_125 unithd 20240 361760 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_126 unithd 20240 364480 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_127 unithd 20240 367200 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_128 unithd 20240 369920 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_129 unithd 20240 372640 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_130 unithd 20240 375360 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_131 unithd 20240 378080 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_132 unithd 20240 380800 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_133 unithd 20240 383520 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_134 unithd 20240 386240 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_135 unithd 20240 388960 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_136 unithd 20240 391680 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_137 unithd 20240 394400 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_138 unithd 20240 397120 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_139 unithd 20240 399840 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_140 unithd 20240 402560 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_141 unithd 20240 405280 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_142 unithd 20240 408000 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_143 unithd 20240 410720 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_144 unithd 20240 413440 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_145 unithd 20240 416160 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_146 unithd 20240 418880 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_147 unithd 20240 421600 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_148 unithd 20240 424320 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_149 unithd 20240 427040 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_150 unithd 20240 429760 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_151 unithd 20240 432480 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_152 unithd 20240 435200 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_153 unithd 20240 437920 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_154 unithd 20240 440640 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_155 unithd 20240 443360 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_156 unithd 20240 446080 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_157 unithd 20240 448800 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_158 unithd 20240 451520 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_159 unithd 20240 454240 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_160 unithd 20240 456960 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_161 unithd 20240 459680 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_162 unithd 20240 462400 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_163 unithd 20240 465120 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_164 unithd 20240 467840 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_165 unithd 20240 470560 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_166 unithd 20240 473280 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_167 unithd 20240 476000 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_168 unithd 20240 478720 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_169 unithd 20240 481440 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_170 unithd 20240 484160 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_171 unithd 20240 486880 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_172 unithd 20240 489600 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_173 unithd 20240 492320 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_174 unithd 20240 495040 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_175 unithd 20240 497760 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_176 unithd 20240 500480 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_177 unithd 20240 503200 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_178 unithd 20240 505920 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_179 unithd 20240 508640 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_180 unithd 20240 511360 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_181 unithd 20240 514080 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_182 unithd 20240 516800 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_183 unithd 20240 519520 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_184 unithd 20240 522240 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_185 unithd 20240 524960 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_186 unithd 20240 527680 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_187 unithd 20240 530400 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_188 unithd 20240 533120 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_189 unithd 20240 535840 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_190 unithd 20240 538560 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_191 unithd 20240 541280 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_192 unithd 20240 544000 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_193 unithd 20240 546720 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_194 unithd 20240 549440 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_195 unithd 20240 552160 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_196 unithd 20240 554880 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_197 unithd 20240 557600 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_198 unithd 20240 560320 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_199 unithd 20240 563040 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_200 unithd 20240 565760 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_201 unithd 20240 568480 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_202 unithd 20240 571200 N DO 1869 BY 1 STEP 460 0 ;
ROW ROW_203 unithd 20240 573920 FS DO 1869 BY 1 STEP 460 0 ;
ROW ROW_204 unithd 20240 576640 N DO 1869 BY 1 STEP 460 0 ;
TRACKS X 230 DO 1956 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 1764 STEP 340 LAYER li1 ;
TRACKS X 170 DO 2647 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 1765 STEP 340 LAYER met1 ;
TRACKS X 230 DO 1956 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 1304 STEP 460 LAYER met2 ;
TRACKS X 340 DO 1323 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 882 STEP 680 LAYER met3 ;
TRACKS X 460 DO 978 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 652 STEP 920 LAYER met4 ;
TRACKS X 1700 DO 264 STEP 3400 LAYER met5 ;
TRACKS Y 1700 DO 176 STEP 3400 LAYER met5 ;
COMPONENTS 6 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 60000 21760 ) N ;
    - u_chain sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100000 105440 ) N ;
    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 302500 100000 ) W ;
    - u_out sky130_fd_sc_hd__buf_2 + PLACED ( 100000 108160 ) N ;
    - u_plain sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100000 102720 ) N ;
    - u_unclocked sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 190 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[0] + NET normal_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[10] + NET normal_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[11] + NET normal_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[12] + NET normal_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[13] + NET normal_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[14] + NET normal_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[15] + NET normal_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[16] + NET normal_data[16] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[17] + NET normal_data[17] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[18] + NET normal_data[18] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[19] + NET normal_data[19] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[1] + NET normal_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[20] + NET normal_data[20] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[21] + NET normal_data[21] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[22] + NET normal_data[22] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[23] + NET normal_data[23] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[24] + NET normal_data[24] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[25] + NET normal_data[25] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[26] + NET normal_data[26] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[27] + NET normal_data[27] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[28] + NET normal_data[28] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[29] + NET normal_data[29] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[2] + NET normal_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[30] + NET normal_data[30] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[31] + NET normal_data[31] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[32] + NET normal_data[32] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[33] + NET normal_data[33] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[34] + NET normal_data[34] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[35] + NET normal_data[35] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[36] + NET normal_data[36] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[37] + NET normal_data[37] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[38] + NET normal_data[38] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[39] + NET normal_data[39] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[3] + NET normal_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[40] + NET normal_data[40] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[41] + NET normal_data[41] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[42] + NET normal_data[42] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[43] + NET normal_data[43] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[44] + NET normal_data[44] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[45] + NET normal_data[45] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[46] + NET normal_data[46] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[47] + NET normal_data[47] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[48] + NET normal_data[48] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[49] + NET normal_data[49] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[4] + NET normal_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[50] + NET normal_data[50] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[51] + NET normal_data[51] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[52] + NET normal_data[52] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[53] + NET normal_data[53] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[54] + NET normal_data[54] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[55] + NET normal_data[55] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[56] + NET normal_data[56] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[57] + NET normal_data[57] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[58] + NET normal_data[58] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[59] + NET normal_data[59] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[5] + NET normal_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[60] + NET normal_data[60] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[61] + NET normal_data[61] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[62] + NET normal_data[62] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[63] + NET normal_data[63] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[6] + NET normal_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[7] + NET normal_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[8] + NET normal_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - normal_data[9] + NET normal_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - normal_ready + NET normal_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - normal_valid + NET normal_valid + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[0] + NET oblique_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[10] + NET oblique_data[10] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[11] + NET oblique_data[11] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[12] + NET oblique_data[12] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[13] + NET oblique_data[13] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[14] + NET oblique_data[14] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[15] + NET oblique_data[15] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[16] + NET oblique_data[16] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[17] + NET oblique_data[17] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[18] + NET oblique_data[18] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[19] + NET oblique_data[19] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[1] + NET oblique_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[20] + NET oblique_data[20] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[21] + NET oblique_data[21] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[22] + NET oblique_data[22] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[23] + NET oblique_data[23] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[24] + NET oblique_data[24] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[25] + NET oblique_data[25] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[26] + NET oblique_data[26] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[27] + NET oblique_data[27] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[28] + NET oblique_data[28] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[29] + NET oblique_data[29] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[2] + NET oblique_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[30] + NET oblique_data[30] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[31] + NET oblique_data[31] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[32] + NET oblique_data[32] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[33] + NET oblique_data[33] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[34] + NET oblique_data[34] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[35] + NET oblique_data[35] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[36] + NET oblique_data[36] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[37] + NET oblique_data[37] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[38] + NET oblique_data[38] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[39] + NET oblique_data[39] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[3] + NET oblique_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[40] + NET oblique_data[40] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[41] + NET oblique_data[41] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[42] + NET oblique_data[42] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[43] + NET oblique_data[43] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[44] + NET oblique_data[44] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[45] + NET oblique_data[45] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[46] + NET oblique_data[46] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[47] + NET oblique_data[47] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[48] + NET oblique_data[48] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[49] + NET oblique_data[49] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[4] + NET oblique_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[50] + NET oblique_data[50] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[51] + NET oblique_data[51] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[52] + NET oblique_data[52] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[53] + NET oblique_data[53] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[54] + NET oblique_data[54] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[55] + NET oblique_data[55] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[56] + NET oblique_data[56] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[57] + NET oblique_data[57] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[58] + NET oblique_data[58] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[59] + NET oblique_data[59] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[5] + NET oblique_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[60] + NET oblique_data[60] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[61] + NET oblique_data[61] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[62] + NET oblique_data[62] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[63] + NET oblique_data[63] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[6] + NET oblique_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[7] + NET oblique_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[8] + NET oblique_data[8] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_data[9] + NET oblique_data[9] + DIRECTION INPUT + USE SIGNAL ;
    - oblique_ready + NET oblique_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - oblique_valid + NET oblique_valid + DIRECTION INPUT + USE SIGNAL ;
    - report_clk + NET report_clk + DIRECTION INPUT + USE SIGNAL ;
    - report_rst_n + NET report_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[10] + NET result_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[11] + NET result_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[12] + NET result_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[13] + NET result_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[14] + NET result_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[15] + NET result_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[16] + NET result_data[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[17] + NET result_data[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[18] + NET result_data[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[19] + NET result_data[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[1] + NET result_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[20] + NET result_data[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[21] + NET result_data[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[22] + NET result_data[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[23] + NET result_data[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[24] + NET result_data[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[25] + NET result_data[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[26] + NET result_data[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[27] + NET result_data[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[28] + NET result_data[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[29] + NET result_data[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[2] + NET result_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[30] + NET result_data[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[31] + NET result_data[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[3] + NET result_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[4] + NET result_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[5] + NET result_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[6] + NET result_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[7] + NET result_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[8] + NET result_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_data[9] + NET result_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - result_ready + NET result_ready + DIRECTION INPUT + USE SIGNAL ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VGND ( * VGND ) ( * VNB ) ( * vssd1 ) + USE GROUND ;
    - VPWR ( u_unclocked VPWR ) ( * VPB ) ( u_plain VPWR ) ( u_out VPWR ) ( * vccd1 ) ( u_chain VPWR ) + USE POWER ;
END SPECIALNETS
NETS 191 ;
    - core_clk ( PIN core_clk ) ( u_plain CLK ) ( u_macro clk0 ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_macro csb0 ) + USE SIGNAL ;
    - normal_data[0] ( PIN normal_data[0] ) ( u_unclocked CLK ) + USE SIGNAL ;
    - normal_data[10] ( PIN normal_data[10] ) ( u_macro din0[1] ) + USE SIGNAL ;
    - normal_data[11] ( PIN normal_data[11] ) ( u_macro din0[2] ) + USE SIGNAL ;
    - normal_data[12] ( PIN normal_data[12] ) ( u_macro din0[3] ) + USE SIGNAL ;
    - normal_data[13] ( PIN normal_data[13] ) ( u_macro din0[4] ) + USE SIGNAL ;
    - normal_data[14] ( PIN normal_data[14] ) ( u_macro din0[5] ) + USE SIGNAL ;
    - normal_data[15] ( PIN normal_data[15] ) ( u_macro din0[6] ) + USE SIGNAL ;
    - normal_data[16] ( PIN normal_data[16] ) ( u_macro din0[7] ) + USE SIGNAL ;
    - normal_data[17] ( PIN normal_data[17] ) ( u_macro din0[8] ) + USE SIGNAL ;
    - normal_data[18] ( PIN normal_data[18] ) ( u_macro din0[9] ) + USE SIGNAL ;
    - normal_data[19] ( PIN normal_data[19] ) ( u_macro din0[10] ) + USE SIGNAL ;
    - normal_data[1] ( PIN normal_data[1] ) ( u_macro addr0[0] ) + USE SIGNAL ;
    - normal_data[20] ( PIN normal_data[20] ) ( u_macro din0[11] ) + USE SIGNAL ;
    - normal_data[21] ( PIN normal_data[21] ) ( u_macro din0[12] ) + USE SIGNAL ;
    - normal_data[22] ( PIN normal_data[22] ) ( u_macro din0[13] ) + USE SIGNAL ;
    - normal_data[23] ( PIN normal_data[23] ) ( u_macro din0[14] ) + USE SIGNAL ;
    - normal_data[24] ( PIN normal_data[24] ) ( u_macro din0[15] ) + USE SIGNAL ;
    - normal_data[25] ( PIN normal_data[25] ) ( u_macro din0[16] ) + USE SIGNAL ;
    - normal_data[26] ( PIN normal_data[26] ) ( u_macro din0[17] ) + USE SIGNAL ;
    - normal_data[27] ( PIN normal_data[27] ) ( u_macro din0[18] ) + USE SIGNAL ;
    - normal_data[28] ( PIN normal_data[28] ) ( u_macro din0[19] ) + USE SIGNAL ;
    - normal_data[29] ( PIN normal_data[29] ) ( u_macro din0[20] ) + USE SIGNAL ;
    - normal_data[2] ( PIN normal_data[2] ) ( u_macro addr0[1] ) + USE SIGNAL ;
    - normal_data[30] ( PIN normal_data[30] ) ( u_macro din0[21] ) + USE SIGNAL ;
    - normal_data[31] ( PIN normal_data[31] ) ( u_macro din0[22] ) + USE SIGNAL ;
    - normal_data[32] ( PIN normal_data[32] ) ( u_macro din0[23] ) + USE SIGNAL ;
    - normal_data[33] ( PIN normal_data[33] ) ( u_macro din0[24] ) + USE SIGNAL ;
    - normal_data[34] ( PIN normal_data[34] ) ( u_macro din0[25] ) + USE SIGNAL ;
    - normal_data[35] ( PIN normal_data[35] ) ( u_macro din0[26] ) + USE SIGNAL ;
    - normal_data[36] ( PIN normal_data[36] ) ( u_macro din0[27] ) + USE SIGNAL ;
    - normal_data[37] ( PIN normal_data[37] ) ( u_macro din0[28] ) + USE SIGNAL ;
    - normal_data[38] ( PIN normal_data[38] ) ( u_macro din0[29] ) + USE SIGNAL ;
    - normal_data[39] ( PIN normal_data[39] ) ( u_macro din0[30] ) + USE SIGNAL ;
    - normal_data[3] ( PIN normal_data[3] ) ( u_macro addr0[2] ) + USE SIGNAL ;
    - normal_data[40] ( PIN normal_data[40] ) ( u_macro din0[31] ) + USE SIGNAL ;
    - normal_data[41] ( PIN normal_data[41] ) + USE SIGNAL ;
    - normal_data[42] ( PIN normal_data[42] ) + USE SIGNAL ;
    - normal_data[43] ( PIN normal_data[43] ) + USE SIGNAL ;
    - normal_data[44] ( PIN normal_data[44] ) + USE SIGNAL ;
    - normal_data[45] ( PIN normal_data[45] ) + USE SIGNAL ;
    - normal_data[46] ( PIN normal_data[46] ) + USE SIGNAL ;
    - normal_data[47] ( PIN normal_data[47] ) + USE SIGNAL ;
    - normal_data[48] ( PIN normal_data[48] ) + USE SIGNAL ;
    - normal_data[49] ( PIN normal_data[49] ) + USE SIGNAL ;
    - normal_data[4] ( PIN normal_data[4] ) ( u_macro addr0[3] ) + USE SIGNAL ;
    - normal_data[50] ( PIN normal_data[50] ) + USE SIGNAL ;
    - normal_data[51] ( PIN normal_data[51] ) + USE SIGNAL ;
    - normal_data[52] ( PIN normal_data[52] ) + USE SIGNAL ;
    - normal_data[53] ( PIN normal_data[53] ) + USE SIGNAL ;
    - normal_data[54] ( PIN normal_data[54] ) + USE SIGNAL ;
    - normal_data[55] ( PIN normal_data[55] ) + USE SIGNAL ;
    - normal_data[56] ( PIN normal_data[56] ) + USE SIGNAL ;
    - normal_data[57] ( PIN normal_data[57] ) + USE SIGNAL ;
    - normal_data[58] ( PIN normal_data[58] ) + USE SIGNAL ;
    - normal_data[59] ( PIN normal_data[59] ) + USE SIGNAL ;
    - normal_data[5] ( PIN normal_data[5] ) ( u_macro addr0[4] ) + USE SIGNAL ;
    - normal_data[60] ( PIN normal_data[60] ) + USE SIGNAL ;
    - normal_data[61] ( PIN normal_data[61] ) + USE SIGNAL ;
    - normal_data[62] ( PIN normal_data[62] ) + USE SIGNAL ;
    - normal_data[63] ( PIN normal_data[63] ) + USE SIGNAL ;
    - normal_data[6] ( PIN normal_data[6] ) ( u_macro addr0[5] ) + USE SIGNAL ;
    - normal_data[7] ( PIN normal_data[7] ) ( u_macro addr0[6] ) + USE SIGNAL ;
    - normal_data[8] ( PIN normal_data[8] ) ( u_macro addr0[7] ) + USE SIGNAL ;
    - normal_data[9] ( PIN normal_data[9] ) ( u_macro din0[0] ) + USE SIGNAL ;
    - normal_ready ( PIN normal_ready ) ( u_unclocked Q ) + USE SIGNAL ;
    - normal_valid ( PIN normal_valid ) ( u_unclocked D ) + USE SIGNAL ;
    - oblique_data[0] ( PIN oblique_data[0] ) ( u_macro addr1[0] ) + USE SIGNAL ;
    - oblique_data[10] ( PIN oblique_data[10] ) + USE SIGNAL ;
    - oblique_data[11] ( PIN oblique_data[11] ) + USE SIGNAL ;
    - oblique_data[12] ( PIN oblique_data[12] ) + USE SIGNAL ;
    - oblique_data[13] ( PIN oblique_data[13] ) + USE SIGNAL ;
    - oblique_data[14] ( PIN oblique_data[14] ) + USE SIGNAL ;
    - oblique_data[15] ( PIN oblique_data[15] ) + USE SIGNAL ;
    - oblique_data[16] ( PIN oblique_data[16] ) + USE SIGNAL ;
    - oblique_data[17] ( PIN oblique_data[17] ) + USE SIGNAL ;
    - oblique_data[18] ( PIN oblique_data[18] ) + USE SIGNAL ;
    - oblique_data[19] ( PIN oblique_data[19] ) + USE SIGNAL ;
    - oblique_data[1] ( PIN oblique_data[1] ) ( u_macro addr1[1] ) + USE SIGNAL ;
    - oblique_data[20] ( PIN oblique_data[20] ) + USE SIGNAL ;
    - oblique_data[21] ( PIN oblique_data[21] ) + USE SIGNAL ;
    - oblique_data[22] ( PIN oblique_data[22] ) + USE SIGNAL ;
    - oblique_data[23] ( PIN oblique_data[23] ) + USE SIGNAL ;
    - oblique_data[24] ( PIN oblique_data[24] ) + USE SIGNAL ;
    - oblique_data[25] ( PIN oblique_data[25] ) + USE SIGNAL ;
    - oblique_data[26] ( PIN oblique_data[26] ) + USE SIGNAL ;
    - oblique_data[27] ( PIN oblique_data[27] ) + USE SIGNAL ;
    - oblique_data[28] ( PIN oblique_data[28] ) + USE SIGNAL ;
    - oblique_data[29] ( PIN oblique_data[29] ) + USE SIGNAL ;
    - oblique_data[2] ( PIN oblique_data[2] ) ( u_macro addr1[2] ) + USE SIGNAL ;
    - oblique_data[30] ( PIN oblique_data[30] ) + USE SIGNAL ;
    - oblique_data[31] ( PIN oblique_data[31] ) + USE SIGNAL ;
    - oblique_data[32] ( PIN oblique_data[32] ) + USE SIGNAL ;
    - oblique_data[33] ( PIN oblique_data[33] ) + USE SIGNAL ;
    - oblique_data[34] ( PIN oblique_data[34] ) + USE SIGNAL ;
    - oblique_data[35] ( PIN oblique_data[35] ) + USE SIGNAL ;
    - oblique_data[36] ( PIN oblique_data[36] ) + USE SIGNAL ;
    - oblique_data[37] ( PIN oblique_data[37] ) + USE SIGNAL ;
    - oblique_data[38] ( PIN oblique_data[38] ) + USE SIGNAL ;
    - oblique_data[39] ( PIN oblique_data[39] ) + USE SIGNAL ;
    - oblique_data[3] ( PIN oblique_data[3] ) ( u_macro addr1[3] ) + USE SIGNAL ;
    - oblique_data[40] ( PIN oblique_data[40] ) + USE SIGNAL ;
    - oblique_data[41] ( PIN oblique_data[41] ) + USE SIGNAL ;
    - oblique_data[42] ( PIN oblique_data[42] ) + USE SIGNAL ;
    - oblique_data[43] ( PIN oblique_data[43] ) + USE SIGNAL ;
    - oblique_data[44] ( PIN oblique_data[44] ) + USE SIGNAL ;
    - oblique_data[45] ( PIN oblique_data[45] ) + USE SIGNAL ;
    - oblique_data[46] ( PIN oblique_data[46] ) + USE SIGNAL ;
    - oblique_data[47] ( PIN oblique_data[47] ) + USE SIGNAL ;
    - oblique_data[48] ( PIN oblique_data[48] ) + USE SIGNAL ;
    - oblique_data[49] ( PIN oblique_data[49] ) + USE SIGNAL ;
    - oblique_data[4] ( PIN oblique_data[4] ) ( u_macro addr1[4] ) + USE SIGNAL ;
    - oblique_data[50] ( PIN oblique_data[50] ) + USE SIGNAL ;
    - oblique_data[51] ( PIN oblique_data[51] ) + USE SIGNAL ;
    - oblique_data[52] ( PIN oblique_data[52] ) + USE SIGNAL ;
    - oblique_data[53] ( PIN oblique_data[53] ) + USE SIGNAL ;
    - oblique_data[54] ( PIN oblique_data[54] ) + USE SIGNAL ;
    - oblique_data[55] ( PIN oblique_data[55] ) + USE SIGNAL ;
    - oblique_data[56] ( PIN oblique_data[56] ) + USE SIGNAL ;
    - oblique_data[57] ( PIN oblique_data[57] ) + USE SIGNAL ;
    - oblique_data[58] ( PIN oblique_data[58] ) + USE SIGNAL ;
    - oblique_data[59] ( PIN oblique_data[59] ) + USE SIGNAL ;
    - oblique_data[5] ( PIN oblique_data[5] ) ( u_macro addr1[5] ) + USE SIGNAL ;
    - oblique_data[60] ( PIN oblique_data[60] ) + USE SIGNAL ;
    - oblique_data[61] ( PIN oblique_data[61] ) + USE SIGNAL ;
    - oblique_data[62] ( PIN oblique_data[62] ) + USE SIGNAL ;
    - oblique_data[63] ( PIN oblique_data[63] ) + USE SIGNAL ;
    - oblique_data[6] ( PIN oblique_data[6] ) ( u_macro addr1[6] ) + USE SIGNAL ;
    - oblique_data[7] ( PIN oblique_data[7] ) ( u_macro addr1[7] ) + USE SIGNAL ;
    - oblique_data[8] ( PIN oblique_data[8] ) + USE SIGNAL ;
    - oblique_data[9] ( PIN oblique_data[9] ) + USE SIGNAL ;
    - oblique_ready ( PIN oblique_ready ) ( u_plain Q ) + USE SIGNAL ;
    - oblique_valid ( PIN oblique_valid ) ( u_plain D ) + USE SIGNAL ;
    - one_ ( u_macro wmask0[3] ) ( u_macro wmask0[2] ) ( u_macro wmask0[1] ) ( u_macro wmask0[0] ) + USE POWER ;
    - report_clk ( PIN report_clk ) ( u_macro clk1 ) ( u_chain CLK ) + USE SIGNAL ;
    - report_rst_n ( PIN report_rst_n ) ( u_macro csb1 ) + USE SIGNAL ;
    - result_data[0] ( PIN result_data[0] ) ( u_macro dout1[0] ) + USE SIGNAL ;
    - result_data[10] ( PIN result_data[10] ) ( u_macro dout1[10] ) + USE SIGNAL ;
    - result_data[11] ( PIN result_data[11] ) ( u_macro dout1[11] ) + USE SIGNAL ;
    - result_data[12] ( PIN result_data[12] ) ( u_macro dout1[12] ) + USE SIGNAL ;
    - result_data[13] ( PIN result_data[13] ) ( u_macro dout1[13] ) + USE SIGNAL ;
    - result_data[14] ( PIN result_data[14] ) ( u_macro dout1[14] ) + USE SIGNAL ;
    - result_data[15] ( PIN result_data[15] ) ( u_macro dout1[15] ) + USE SIGNAL ;
    - result_data[16] ( PIN result_data[16] ) ( u_macro dout1[16] ) + USE SIGNAL ;
    - result_data[17] ( PIN result_data[17] ) ( u_macro dout1[17] ) + USE SIGNAL ;
    - result_data[18] ( PIN result_data[18] ) ( u_macro dout1[18] ) + USE SIGNAL ;
    - result_data[19] ( PIN result_data[19] ) ( u_macro dout1[19] ) + USE SIGNAL ;
    - result_data[1] ( PIN result_data[1] ) ( u_macro dout1[1] ) + USE SIGNAL ;
    - result_data[20] ( PIN result_data[20] ) ( u_macro dout1[20] ) + USE SIGNAL ;
    - result_data[21] ( PIN result_data[21] ) ( u_macro dout1[21] ) + USE SIGNAL ;
    - result_data[22] ( PIN result_data[22] ) ( u_macro dout1[22] ) + USE SIGNAL ;
    - result_data[23] ( PIN result_data[23] ) ( u_macro dout1[23] ) + USE SIGNAL ;
    - result_data[24] ( PIN result_data[24] ) ( u_macro dout1[24] ) + USE SIGNAL ;
    - result_data[25] ( PIN result_data[25] ) ( u_macro dout1[25] ) + USE SIGNAL ;
    - result_data[26] ( PIN result_data[26] ) ( u_macro dout1[26] ) + USE SIGNAL ;
    - result_data[27] ( PIN result_data[27] ) ( u_macro dout1[27] ) + USE SIGNAL ;
    - result_data[28] ( PIN result_data[28] ) ( u_macro dout1[28] ) + USE SIGNAL ;
    - result_data[29] ( PIN result_data[29] ) ( u_macro dout1[29] ) + USE SIGNAL ;
    - result_data[2] ( PIN result_data[2] ) ( u_macro dout1[2] ) + USE SIGNAL ;
    - result_data[30] ( PIN result_data[30] ) ( u_macro dout1[30] ) + USE SIGNAL ;
    - result_data[31] ( PIN result_data[31] ) ( u_macro dout1[31] ) + USE SIGNAL ;
    - result_data[3] ( PIN result_data[3] ) ( u_macro dout1[3] ) + USE SIGNAL ;
    - result_data[4] ( PIN result_data[4] ) ( u_macro dout1[4] ) + USE SIGNAL ;
    - result_data[5] ( PIN result_data[5] ) ( u_macro dout1[5] ) + USE SIGNAL ;
    - result_data[6] ( PIN result_data[6] ) ( u_macro dout1[6] ) + USE SIGNAL ;
    - result_data[7] ( PIN result_data[7] ) ( u_macro dout1[7] ) + USE SIGNAL ;
    - result_data[8] ( PIN result_data[8] ) ( u_macro dout1[8] ) + USE SIGNAL ;
    - result_data[9] ( PIN result_data[9] ) ( u_macro dout1[9] ) + USE SIGNAL ;
    - result_ready ( PIN result_ready ) ( u_chain D ) + USE SIGNAL ;
    - result_valid ( PIN result_valid ) ( u_out A ) ( u_chain Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_out X ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_macro web0 ) + USE SIGNAL ;
END NETS
END DESIGN
