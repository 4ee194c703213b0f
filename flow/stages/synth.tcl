# Synthesis in yosys, mapped to sky130_fd_sc_hd at the slow corner
yosys -import

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set liberty [cell_liberty $slow_corner]

# Kit cells and macros
# Cells instantiated in the RTL (the clock gate wrapper's sdlclkp) stay black boxes and are kept as written.
read_liberty -lib $liberty
foreach file $synth_liberty {
    read_liberty -lib $file
}

# RTL
foreach file [lsort [glob rtl/*.v]] {
    if {$file in $black_box_files} {
        read_verilog -lib -I rtl $file
    } else {
        read_verilog -defer -I rtl $file
    }
}
hierarchy -check -top $top

# Generic synthesis
# Without -flatten every module is synthesised once for all its instances, so equal registers of sibling
# units (the stations of a shared bus) can never be merged. Adders stay with ABC rather than the kit's
# ripple full-adder cells, which are slow at the slow corner.
if {$flatten} {
    synth -top $top -flatten -noabc
} else {
    synth -top $top -noabc
}
opt_clean -purge

# Mapping
# Flops first, then ABC against its delay target in ps, with the port drive and load of the SDC.
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $port_driver"
puts $constraints "set_load 0.010"
close $constraints
abc -D $abc_delay_ps -liberty $liberty -constr $build/abc.constr {*}$dont_use_args
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# OpenSTA reads no signed wires, and splitnets leaves single bits without the flag
splitnets
opt_clean -purge
check -assert

# Netlist and cell count
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.new.v
set stat_libs [list -liberty $liberty]
foreach file $synth_liberty {
    lappend stat_libs -liberty $file
}
tee -q -o $build/synth_stat.txt stat -top $top {*}$stat_libs
