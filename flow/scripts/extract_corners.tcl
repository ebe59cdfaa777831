# ------------------------------------------------------------------
# extract_corners.tcl
# Routed top extracted at both corners
# ------------------------------------------------------------------

# ODB=routed.odb OUT=folder openroad -no_init -exit extract_corners.tcl
# writes OUT/ss_100C_1v60.spef (maximum RC) and OUT/ff_n40C_1v95.spef
# (minimum RC), the names that an ECO round reads.
read_db $::env(ODB)

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
file mkdir $::env(OUT)
define_process_corner -ext_model_index 0 X
foreach {corner file} {max ss_100C_1v60.spef min ff_n40C_1v95.spef} {
  extract_parasitics -ext_model_file $rules.$corner.calibre
  write_spef $::env(OUT)/$file.part
  file rename -force $::env(OUT)/$file.part $::env(OUT)/$file
}
