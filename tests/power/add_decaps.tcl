source flow/views_setup.tcl
read_layout

# two decap_4 on VDD and one decap_8 on VDDT, unplaced
set db [ord::get_db]
set added {sg13g2_decap_4 VDD sg13g2_decap_4 VDD sg13g2_decap_8 VDDT}
set index 0
foreach {master supply} $added {
  set inst [odb::dbInst_create [block] [$db findMaster $master] test_decap_[incr index]]
  [$inst findITerm VDD] connect [[block] findNet $supply]
  [$inst findITerm VSS] connect [[block] findNet VSS]
}
write_def $::env(DECAP_DEF)
