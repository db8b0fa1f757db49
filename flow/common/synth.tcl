yosys -import

source flow/$::env(BLOCK)/setup.tcl
set kit $::env(KIT)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set reports [file dirname $out]/reports
file mkdir $reports

# CELL LIBRARIES
set libs {}
foreach vt $vt_flavors {
  lappend libs {*}[lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]]
}
foreach lib $libs {
  read_liberty -lib $lib
}
foreach cell $macro_cells {
  if {$cell ni $black_boxes} {
    read_liberty -lib $platform/lib/NLDM/$cell.lib
  }
}
set flop_lib [lindex [glob $kit/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_${corner}_nldm_*.lib] 0]
set vt_tag [string map {VT ""} [lindex $vt_flavors 0]]

# BLACK BOXES
# A black box is read as its port list with an empty body, cut from the RTL file of the same name.
set sources {}
foreach file $::env(RTL_FILES) {
  set module [file rootname [file tail $file]]
  if {$module ni $black_boxes} {
    lappend sources $file
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  # The first quantifier is lazy, so the whole expression is, and the match ends at the port list.
  if {![regexp "(?s)(module\\s+?$module\\M.*?\\n\\s*?\\);)" $text -> header]} {
    error "no port list found in $file"
  }
  set stub [file dirname $out]/stub_$module.sv
  set handle [open $stub w]
  puts $handle "$header\nendmodule"
  close $handle
  lappend sources $stub
}

# ELABORATION
read_slang --top $design --keep-hierarchy --empty-blackboxes {*}$::env(SLANG_ARGS) {*}$sources
hierarchy -check -top $design

# Assertions in the RTL are for simulation only.
chformal -remove
delete {t:$print}

# GENERIC SYNTHESIS
# Flops keep their RTL names for the rtl check, so none are merged, widened or recoded (run r010 lost
# 348 lane registers to merging). Arrays become bit-level flops first and stay kept through synth, which
# still drops constant ones. The keep comes off before unread flops are removed.
yosys proc
memory -nordff -nowiden
simplemap {t:$*dff*}
setattr -set keep 1 {t:$_*DFF*}
synth -top $design -noabc -nofsm
setattr -unset keep {t:$_*DFF*}
opt_clean -purge

# Flops take the name of the register they hold, so that equivalence can pair them.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Adders are left to ABC as gates, which beats the kit's full-adder map at this clock.
# FLIP-FLOPS
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc -D $clock_period_ps {*}$abc_libs {*}$dont_use -script flow/common/abc.script
opt_clean -purge

# CELL COUNT
set stat_libs {}
foreach lib $libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $reports/synth_stat.json stat -json {*}$stat_libs

# NETLIST
# Tie cells are made in each module, and every cell gets a public name ahead of flattening, so that
# each cell keeps its instance path (gen_lane[1].u_correct.*) for the floorplan's fences.
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
autoname t:*
flatten
opt_clean -purge
splitnets
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
opt_clean -purge
tee -q -o $reports/synth_check.txt check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec $out
