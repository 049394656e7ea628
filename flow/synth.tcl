# Synthesis of csw_chip
yosys -import

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Keep pads, scan flops, delay cells and clock gates away from the mapper
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} {
  lappend dont_use -dont_use $cell
}

# Read cells as black boxes
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
foreach lib $macro_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaborate
read_slang -D SYNTHESIS --ignore-assertions --threads 4 --top csw_chip {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top csw_chip

# Keep each unit's registers its own. The eight ports hold registers that are
# equal cycle by cycle (the latched open mask, the slot scanner's state), and
# merging them leaves one register driving all eight port strips across the
# die: the worst placed paths of the first run. The mark is removed after
# mapping, so dead registers still go.
yosys proc
setattr -set keep 1 -set csw_own_register 1 t:$*dff*

# Generic synthesis, flat
# FSM extraction is skipped: on the ingress slot registers it enumerated
# state codes for over 25 minutes, and the RTL encodes its states by hand.
synth -top csw_chip -flatten -noabc -nofsm
opt_clean -purge

# Gate registers that share an enable
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 3

# Put scan_en on the test enable of every inferred gate, so that the whole
# register group shifts while scan_en is high
yosys cd csw_chip
set inferred 0
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1 c:*clockgate* %i] {
  connect -port [lindex [split $gate /] end] SCE scan_en_core
  incr inferred
}
yosys cd ..
puts "Inferred clock gates tied to scan_en_core: $inferred"

# Map registers, then logic
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use -constr $constr -D 8333
setundef -zero

# Name registers after their outputs
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Drop the mark from the registers, and with it those that nothing reads
puts "Registers kept apart: [llength [tee -q -s result.string select -list a:csw_own_register]]"
setattr -unset keep a:csw_own_register
opt_clean -purge

# Report and write
tee -o $build/synth_check.rpt check -mapped
tee -o $build/synth_stat.rpt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
