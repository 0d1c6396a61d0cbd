foreach lef $::env(ECO_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
write_db $::env(LEVEL_DIR)/6_final.odb
