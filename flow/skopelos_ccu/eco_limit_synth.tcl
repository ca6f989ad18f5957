# ======================================================================
# eco_limit_synth.tcl      Yosys synthesis of the write limit cone
# ======================================================================

yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
file mkdir $out/lib

# ----------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------

# LVT at SS, as the flow maps, unpacked beside the result for ABC
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set source [glob $kit/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  set target $out/lib/[file tail [file rootname $source]]
  if {[file extension $source] eq ".gz"} {
    exec gzip -dc $source > $target
  } else {
    set target $out/lib/[file tail $source]
    file copy -force $source $target
  }
  lappend libs $target
  read_liberty -lib $target
}

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# ----------------------------------------------------------------------
# Patched decoder, generic synthesis
# ----------------------------------------------------------------------

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ccu_config_decoder \
  $::env(ECO_SRC)/rtl/ccu_config_decoder.sv flow/common/ccu_clock_gate.v
setattr -unset init
hierarchy -check -top ccu_config_decoder

synth -top ccu_config_decoder -run :fine
synth -top ccu_config_decoder -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
flatten

splitnets
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------
# Write limit cone
# ----------------------------------------------------------------------

# Every output of the base revision is dropped, so that only the new
# register and its decode remain. The flow's clockgate pass is left out:
# the nine flops keep a load enable and join a free-running leaf of the
# routed clock tree.
foreach port {region_valid region_shared region_base region_mask table_write} {
  delete -port ccu_config_decoder/$port
}
opt_clean -purge

dfflibmap -liberty [lsearch -inline $libs *SEQ*] {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

check -assert -mapped
tee -o $out/limit_cone_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/limit_cone.v
