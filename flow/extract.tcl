# parasitics of the routed layout, for the routed repair, and of the
# filled layout, for the closing repair
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
set layout $::env(EXTRACT_LAYOUT)
read_def $build/$layout.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$layout.spef
