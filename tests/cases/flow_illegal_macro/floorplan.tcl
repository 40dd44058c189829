source flow/kamchatka_lane/floorplan.tcl

set sram [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] u_sram]
$sram setOrient R90
$sram setLocation 0 0
$sram setPlacementStatus FIRM
