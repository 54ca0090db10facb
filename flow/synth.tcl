set top $::env(DESIGN)
set out $::env(LEVEL_DIR)
set dff_liberty $::env(DFF_LIBERTY)
set map_liberty $::env(MAP_LIBERTY)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set liberty_args {}
foreach file $map_liberty {
  lappend liberty_args -liberty $file
}

# cells and macros as black boxes
foreach file [concat $map_liberty $::env(MACRO_LIBERTY)] {
  yosys read_liberty -lib -overwrite $file
}

set slang_args {}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang --top $top {*}$slang_args {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# assertions are for simulation
yosys chformal -remove
yosys delete t:\$print

# generic synthesis
if {$::env(FLATTEN)} {
  yosys synth -top $top -flatten -noabc
} else {
  yosys synth -top $top -noabc
}
yosys opt_clean -purge

# resets into the data path so that register-group gates also open for a reset
yosys dfflegalize -cell {$_DFFE_PP_} x -cell {$_DFF_P_} x
yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# register names survive into the netlist
yosys splitnets
yosys rename -wire t:*DFF*

yosys dfflibmap -liberty $dff_liberty {*}$dont_use
yosys opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints
yosys abc -D $::env(CLOCK_PERIOD) {*}$liberty_args {*}$dont_use -constr $out/abc.constr

# keep wires hold the compare and select trees through mapping, and once it
# is done their bits that drive nothing would stay as dead cells
if {$::env(PURGE_DEAD)} {
  yosys setattr -unset keep w:*
}
yosys opt_clean -purge

# ties and port buffers
yosys hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
yosys setundef -zero
yosys insbuf -buf {*}$::env(PORT_BUFFER)
yosys opt_clean -purge

yosys check
yosys tee -o $out/synth_stat.txt stat -liberty $dff_liberty {*}$liberty_args
# the netlist reader takes no parameters on black boxes
foreach module $::env(BLACKBOXES) {
  set names {}
  foreach {- name} [regexp -all -inline {parameter (?:signed )?\\(\S+)} [yosys tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    yosys setparam -unset $name t:$module
  }
}

yosys write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
