#!/bin/bash
# Placed timing estimate of one RTL unit alone, at the slow corner: synthesis as in the flow (ABC at 8.5 ns),
# a square core at 50% utilisation, global placement and one repair pass. Inputs arrive 1.5 ns after the
# clock and outputs are wanted 1.5 ns before it, for the wires between units. Scan flops, the clock tree
# and the chip's distances are not in it, so keep about 0.5 ns of margin on what it reports.
# Usage: scripts/unit_timing.sh TOP BUILD_FOLDER [-Gname=value ...]
set -e
cd "$(dirname "$0")/.."
top=$1
out=$2
shift 2
mkdir -p $out

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
sources=$(python3 scripts/rtl_order.py | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)))")
params=""
for p in "$@"; do params="$params $p"; done

srams=$(ls $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib | sed "s/^/read_liberty -lib /")

cat > $out/synth.ys <<YOSYS
read_liberty -lib $lib
$srams
read_slang $params --top $top $sources
hierarchy -top $top
synth -flatten -top $top
opt -purge
dfflibmap -liberty $lib -dont_use sg13g2_dfrbp_2
abc -D 8500 -liberty $lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge
tee -o $out/stat.txt stat -liberty $lib
write_verilog -noattr $out/$top.v
YOSYS
yosys -q -l $out/synth.log $out/synth.ys

cat > $out/place.tcl <<TCL
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_liberty $lib
read_verilog $out/$top.v
link_design $top
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 5 -site CoreSite
source $FLOW_HOME/platforms/ihp-sg13g2/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
set clock_port [lindex [get_ports -quiet {clk core_clk}] 0]
if {\$clock_port ne ""} { create_clock -name clk -period 8.5 \$clock_port } else { create_clock -name clk -period 8.5 }
set_clock_uncertainty 0.25 [all_clocks]
set_timing_derate -late 1.05
set_input_delay 1.5 -clock clk [delete_from_list [all_inputs] [get_ports -quiet {clk core_clk rst_n}]]
set_output_delay 1.5 -clock clk [all_outputs]
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
global_placement -density 0.6 -skip_io
estimate_parasitics -placement
repair_design
puts "after repair_design"
report_worst_slack -max
repair_timing -setup -max_passes 200 -skip_pin_swap
puts "after repair_timing"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout}
report_design_area
TCL
openroad -no_init -no_splash -threads ${THREADS:-4} -exit -log $out/place.log $out/place.tcl > /dev/null
grep -A3 "Chip area\|Number of cells" $out/stat.txt | head -4
grep -A1 "after repair" $out/place.log
