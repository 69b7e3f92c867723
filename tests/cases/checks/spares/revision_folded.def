VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN home_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 4860 N DO 350 BY 1 STEP 108 0 ;
COMPONENTS 80 ;
    - spare_c00_scan_flop_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 7000 9720 ) N ;
    - spare_c00_scan_flop_1 SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 8350 9720 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 7000 9990 ) FS ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 7324 9990 ) FS ;
    - spare_c00_nand2_2 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 7648 9990 ) FS ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 7972 9990 ) FS ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 8296 9990 ) FS ;
    - spare_c00_nor2_2 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 8620 9990 ) FS ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 8944 9990 ) FS ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 9160 9990 ) FS ;
    - spare_c00_aoi21_0 AOI21x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 9376 9990 ) FS ;
    - spare_c00_aoi21_1 AOI21x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 9808 9990 ) FS ;
    - spare_c00_tie_low_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 9700 9720 ) N ;
    - spare_c00_tie_high_0 TIEHIx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 9862 9720 ) N ;
    - spare_c01_scan_flop_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 27000 9720 ) N ;
    - spare_c01_scan_flop_1 SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 28350 9720 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 27000 9990 ) FS ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 27324 9990 ) FS ;
    - spare_c01_nand2_2 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 27648 9990 ) FS ;
    - spare_c01_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 27972 9990 ) FS ;
    - spare_c01_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 28296 9990 ) FS ;
    - spare_c01_nor2_2 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 28620 9990 ) FS ;
    - spare_c01_inv_0 INVx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 28944 9990 ) FS ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 29160 9990 ) FS ;
    - spare_c01_aoi21_0 AOI21x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29376 9990 ) FS ;
    - spare_c01_aoi21_1 AOI21x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29808 9990 ) FS ;
    - spare_c01_tie_low_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29700 9720 ) N ;
    - spare_c01_tie_high_0 TIEHIx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29862 9720 ) N ;
    - u_core.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 4860 ) N ;
    - u_core.count\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15000 4860 ) N ;
    - u_core.count\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25000 4860 ) N ;
    - u_core.count\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 36000 4860 ) N ;
    - u_core._10_ NAND2x1_ASAP7_75t_R + PLACED ( 5400 5130 ) FS ;
    - u_core._11_ INVx2_ASAP7_75t_R + PLACED ( 20000 5130 ) FS ;
    - u_core._12_ BUFx2_ASAP7_75t_R + PLACED ( 33000 5130 ) FS ;
    - u_core.gate ICGx1_ASAP7_75t_R + PLACED ( 20000 4860 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 4860 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 9720 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 4860 ) N ;
    - u_ring_registers.u_revision.bit_pair\[0\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 12000 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[0\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 12162 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[1\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 12324 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[1\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 12486 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[2\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 12648 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[2\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 12810 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[3\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 12972 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[3\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 13134 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[4\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 13296 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[4\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 13458 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[5\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 13620 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[5\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 13782 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[6\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 13944 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[6\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 14106 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[7\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 14268 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[7\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 14430 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[8\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 14592 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[8\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 14754 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[9\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 14916 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[9\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 15078 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[10\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 15240 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[10\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 15402 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[11\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 15564 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[11\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 15726 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[12\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 15888 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[12\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 16050 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[13\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 16212 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[13\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 16374 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[14\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 16536 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[14\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 16698 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[15\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 16860 15120 ) N ;
    - u_ring_registers.u_revision.bit_pair\[15\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 17022 15120 ) N ;
    - u_ring_registers.read_0 NAND2x1_ASAP7_75t_R + PLACED ( 12000 15390 ) FS ;
    - u_ring_registers.read_1 NAND2x1_ASAP7_75t_R + PLACED ( 12324 15390 ) FS ;
    - u_ring_registers.read_2 NAND2x1_ASAP7_75t_R + PLACED ( 12648 15390 ) FS ;
    - u_ring_registers.read_3 NAND2x1_ASAP7_75t_R + PLACED ( 12972 15390 ) FS ;
    - u_ring_registers.read_4 NAND2x1_ASAP7_75t_R + PLACED ( 13296 15390 ) FS ;
    - u_ring_registers.read_5 NAND2x1_ASAP7_75t_R + PLACED ( 13620 15390 ) FS ;
    - u_ring_registers.read_6 NAND2x1_ASAP7_75t_R + PLACED ( 13944 15390 ) FS ;
    - u_ring_registers.read_7 NAND2x1_ASAP7_75t_R + PLACED ( 14268 15390 ) FS ;
    - u_ring_registers._40_ TIELOx1_ASAP7_75t_R + PLACED ( 14000 15390 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) E ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7000 ) E ;
    - count_out + NET count_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 8000 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 64 ;
    - core_clk ( PIN core_clk ) ( u_core.gate CLK ) + USE CLOCK ;
    - gated_clk ( u_core.gate GCLK ) ( u_core.count\[0\]$_DFF_P_ CLK ) ( u_core.count\[1\]$_DFF_P_ CLK ) ( u_core.count\[2\]$_DFF_P_ CLK ) ( u_core.count\[3\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_core.gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.gate SE ) + USE SIGNAL ;
    - _01_ ( u_core.count\[0\]$_DFF_P_ QN ) ( u_core._10_ A ) ( u_core._10_ B ) + USE SIGNAL
      + ROUTED M2 ( 4500 4995 ) ( 5500 * )
      NEW M1 ( 5500 4995 ) VIA12 ;
    - _02_ ( u_core._10_ Y ) ( u_core.count\[1\]$_DFF_P_ D ) ( u_core._11_ A ) + USE SIGNAL ;
    - _03_ ( u_core._11_ Y ) ( u_core.count\[2\]$_DFF_P_ D ) ( u_core._12_ A ) + USE SIGNAL ;
    - _04_ ( u_core._12_ Y ) ( u_core.count\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - _05_ ( u_core.count\[1\]$_DFF_P_ QN ) ( u_core.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - count_out ( u_core.count\[3\]$_DFF_P_ QN ) ( PIN count_out ) + USE SIGNAL ;
    - _06_ ( u_core.count\[2\]$_DFF_P_ QN ) + USE SIGNAL ;
    - spare_c00_scan_flop_0_qn ( spare_c00_scan_flop_0 QN ) + USE SIGNAL ;
    - spare_c00_nand2_0_y ( spare_c00_nand2_0 Y ) + USE SIGNAL ;
    - spare_c00_nor2_0_y ( spare_c00_nor2_0 Y ) + USE SIGNAL ;
    - spare_c00_inv_0_y ( spare_c00_inv_0 Y ) + USE SIGNAL ;
    - spare_c00_aoi21_0_y ( spare_c00_aoi21_0 Y ) + USE SIGNAL ;
    - spare_c00_tie_low ( spare_c00_tie_low_0 L ) ( spare_c00_scan_flop_0 CLK ) ( spare_c00_scan_flop_0 D ) ( spare_c00_scan_flop_0 SE ) ( spare_c00_scan_flop_0 SI ) ( spare_c00_scan_flop_1 CLK )
      ( spare_c00_scan_flop_1 D ) ( spare_c00_scan_flop_1 SE ) ( spare_c00_scan_flop_1 SI ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A )
      ( spare_c00_nand2_1 B ) ( spare_c00_nand2_2 A ) ( spare_c00_nand2_2 B ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A )
      ( spare_c00_nor2_1 B ) ( spare_c00_nor2_2 A ) ( spare_c00_nor2_2 B ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_aoi21_0 A1 )
      ( spare_c00_aoi21_0 A2 ) ( spare_c00_aoi21_0 B ) ( spare_c00_aoi21_1 A1 ) ( spare_c00_aoi21_1 A2 ) ( spare_c00_aoi21_1 B ) + USE SIGNAL
      + ROUTED M1 ( 7100 9855 ) ( 9700 * )
      NEW M1 ( 9700 9855 ) ( * 10100 ) ;
    - spare_c01_scan_flop_0_qn ( spare_c01_scan_flop_0 QN ) + USE SIGNAL ;
    - spare_c01_nand2_0_y ( spare_c01_nand2_0 Y ) + USE SIGNAL ;
    - spare_c01_nor2_0_y ( spare_c01_nor2_0 Y ) + USE SIGNAL ;
    - spare_c01_inv_0_y ( spare_c01_inv_0 Y ) + USE SIGNAL ;
    - spare_c01_aoi21_0_y ( spare_c01_aoi21_0 Y ) + USE SIGNAL ;
    - spare_c01_tie_low ( spare_c01_tie_low_0 L ) ( spare_c01_scan_flop_0 CLK ) ( spare_c01_scan_flop_0 D ) ( spare_c01_scan_flop_0 SE ) ( spare_c01_scan_flop_0 SI ) ( spare_c01_scan_flop_1 CLK )
      ( spare_c01_scan_flop_1 D ) ( spare_c01_scan_flop_1 SE ) ( spare_c01_scan_flop_1 SI ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 A )
      ( spare_c01_nand2_1 B ) ( spare_c01_nand2_2 A ) ( spare_c01_nand2_2 B ) ( spare_c01_nor2_0 A ) ( spare_c01_nor2_0 B ) ( spare_c01_nor2_1 A )
      ( spare_c01_nor2_1 B ) ( spare_c01_nor2_2 A ) ( spare_c01_nor2_2 B ) ( spare_c01_inv_0 A ) ( spare_c01_inv_1 A ) ( spare_c01_aoi21_0 A1 )
      ( spare_c01_aoi21_0 A2 ) ( spare_c01_aoi21_0 B ) ( spare_c01_aoi21_1 A1 ) ( spare_c01_aoi21_1 A2 ) ( spare_c01_aoi21_1 B ) + USE SIGNAL
      + ROUTED M1 ( 27100 9855 ) ( 29700 * )
      NEW M1 ( 29700 9855 ) ( * 10100 ) ;
    - u_ring_registers.u_revision.bit_pair\[0\].high ( u_ring_registers.u_revision.bit_pair\[0\].u_high H ) ( u_ring_registers.read_0 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[0\].low ( u_ring_registers.u_revision.bit_pair\[0\].u_low L ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[1\].high ( u_ring_registers.u_revision.bit_pair\[1\].u_high H ) ( u_ring_registers.read_0 B ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[1\].low ( u_ring_registers.u_revision.bit_pair\[1\].u_low L ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[2\].high ( u_ring_registers.u_revision.bit_pair\[2\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[2\].low ( u_ring_registers.u_revision.bit_pair\[2\].u_low L ) ( u_ring_registers.read_1 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[3\].high ( u_ring_registers.u_revision.bit_pair\[3\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[3\].low ( u_ring_registers._40_ L ) ( u_ring_registers.read_1 B ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[4\].high ( u_ring_registers.u_revision.bit_pair\[4\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[4\].low ( u_ring_registers.u_revision.bit_pair\[4\].u_low L ) ( u_ring_registers.read_2 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[5\].high ( u_ring_registers.u_revision.bit_pair\[5\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[5\].low ( u_ring_registers.u_revision.bit_pair\[5\].u_low L ) ( u_ring_registers.read_2 B ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[6\].high ( u_ring_registers.u_revision.bit_pair\[6\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[6\].low ( u_ring_registers.u_revision.bit_pair\[6\].u_low L ) ( u_ring_registers.read_3 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[7\].high ( u_ring_registers.u_revision.bit_pair\[7\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[7\].low ( u_ring_registers.u_revision.bit_pair\[7\].u_low L ) ( u_ring_registers.read_3 B ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[8\].high ( u_ring_registers.u_revision.bit_pair\[8\].u_high H ) ( u_ring_registers.read_4 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[8\].low ( u_ring_registers.u_revision.bit_pair\[8\].u_low L ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[9\].high ( u_ring_registers.u_revision.bit_pair\[9\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[9\].low ( u_ring_registers.u_revision.bit_pair\[9\].u_low L ) ( u_ring_registers.read_4 B ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[10\].high ( u_ring_registers.u_revision.bit_pair\[10\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[10\].low ( u_ring_registers.u_revision.bit_pair\[10\].u_low L ) ( u_ring_registers.read_5 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[11\].high ( u_ring_registers.u_revision.bit_pair\[11\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[11\].low ( u_ring_registers.u_revision.bit_pair\[11\].u_low L ) ( u_ring_registers.read_5 B ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[12\].high ( u_ring_registers.u_revision.bit_pair\[12\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[12\].low ( u_ring_registers.u_revision.bit_pair\[12\].u_low L ) ( u_ring_registers.read_6 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[13\].high ( u_ring_registers.u_revision.bit_pair\[13\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[13\].low ( u_ring_registers.u_revision.bit_pair\[13\].u_low L ) ( u_ring_registers.read_6 B ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[14\].high ( u_ring_registers.u_revision.bit_pair\[14\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[14\].low ( u_ring_registers.u_revision.bit_pair\[14\].u_low L ) ( u_ring_registers.read_7 A ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[15\].high ( u_ring_registers.u_revision.bit_pair\[15\].u_high H ) + USE SIGNAL ;
    - u_ring_registers.u_revision.bit_pair\[15\].low ( u_ring_registers.u_revision.bit_pair\[15\].u_low L ) ( u_ring_registers.read_7 B ) + USE SIGNAL ;
    - u_ring_registers.read_0_y ( u_ring_registers.read_0 Y ) + USE SIGNAL ;
    - u_ring_registers.read_1_y ( u_ring_registers.read_1 Y ) + USE SIGNAL ;
    - u_ring_registers.read_2_y ( u_ring_registers.read_2 Y ) + USE SIGNAL ;
    - u_ring_registers.read_3_y ( u_ring_registers.read_3 Y ) + USE SIGNAL ;
    - u_ring_registers.read_4_y ( u_ring_registers.read_4 Y ) + USE SIGNAL ;
    - u_ring_registers.read_5_y ( u_ring_registers.read_5 Y ) + USE SIGNAL ;
    - u_ring_registers.read_6_y ( u_ring_registers.read_6 Y ) + USE SIGNAL ;
    - u_ring_registers.read_7_y ( u_ring_registers.read_7 Y ) + USE SIGNAL ;
    - u_ring_registers._41_ ( u_ring_registers.u_revision.bit_pair\[3\].u_low L ) + USE SIGNAL ;
END NETS
END DESIGN
