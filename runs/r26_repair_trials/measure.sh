#!/bin/bash
# Figures of one layout at global route: measure.sh NAME FLOW_DIR MODULE_USAGE
# FLOW_DIR holds results/ and logs/ of the flow, as build/flow does. The layout tool is $OPENROAD_EXE, the SS and TT
# Liberty lists are the files $ANALYSIS/ss_libs.txt and tt_libs.txt, and ACTIVITY is a sign-off run's activity file.
set -eu
name=$1
flow=$2
usage=$3
scripts=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$scripts/../.." && pwd)
results=$flow/results/asap7/delta_prefetcher/base
logs=$flow/logs/asap7/delta_prefetcher/base
analysis=${ANALYSIS:-build/repair_trials}
work=$analysis/$name
asap7=/opt/orfs/flow/platforms/asap7
lefs="$asap7/lef/asap7_tech_1x_201209.lef $asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
      $asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $asap7/lef/fakeram_256x64.lef $asap7/lef/fakeram7_64x21.lef
      $asap7/lef/fakeregfile_128x64.lef"
ss_libs=$(cat "$analysis/ss_libs.txt")
tt_libs=$(cat "$analysis/tt_libs.txt")
mkdir -p "$work"

# Netlist, DEF and dump of the global-route database
DATABASE=$results/5_1_grt.odb NETLIST=$work/5_1_grt.v "${OPENROAD_EXE:?layout tool}" -exit -no_init "$project/flow/scripts/write_netlist.tcl" \
  > "$work/write_netlist.log" 2>&1
DATABASE=$results/5_1_grt.odb DEF=$work/5_1_grt.def "${OPENROAD_EXE:?layout tool}" -exit -no_init "$project/flow/scripts/write_def.tcl" \
  > "$work/write_def.log" 2>&1
DATABASE=$results/5_1_grt.odb OUTPUT=$work/5_1_grt.tsv "${OPENROAD_EXE:?layout tool}" -exit -no_init "$scripts/dump_layout.tcl" \
  > "$work/dump.log" 2>&1

# Repair cells by cause, and by the nets they repair
python3 "$project/checks/repair_cells.py" "$work/5_1_grt.v" --classes 15 > "$work/repair_cells.txt"
python3 "$scripts/repair_roots.py" "$work/5_1_grt.tsv" --top 60 --nets "$work/repair_nets.tsv" > "$work/repair_roots.txt"
python3 "$scripts/entry_spread.py" "$work/5_1_grt.tsv" > "$work/entry_spread.txt"

# Area, instances and regions
python3 "$project/checks/utilization.py" --placed "$work/5_1_grt.def" --lef $lefs > "$work/utilization.txt" 2>&1 || true
python3 "$project/checks/placed_instances.py" "$work/5_1_grt.def" --lef $lefs > "$work/placed_instances.txt" 2>&1 || true
python3 "$project/checks/region_utilization.py" --def "$work/5_1_grt.def" --lef $lefs --usage "$usage" \
  > "$work/regions.txt" 2>&1 || true

# Clock insertion delay, aged, on the placement estimate
(cd "$project" && DEF=$work/5_1_grt.def RC_SCRIPT=$asap7/setRC.tcl SDC=constraints/delta_prefetcher_func.sdc \
  LEFS="$lefs" LIBERTY="$ss_libs" "${OPENROAD_EXE:?layout tool}" -exit -no_init -threads 4 checks/insertion_delay.tcl) \
  > "$work/insertion_delay.txt" 2>&1 || true

# Power estimate at TT on the workload's register activity
LIBERTY="$tt_libs" DATABASE=$results/5_1_grt.odb RC_SCRIPT=$asap7/setRC.tcl \
  ACTIVITY=${ACTIVITY:?activity file of a sign-off run} \
  "${OPENROAD_EXE:?layout tool}" -exit -no_init -threads 4 "$scripts/power_estimate.tcl" > "$work/power.txt" 2>&1

# Timing as the flow left it at global route, and its route
sed -n '/^repair_timing -setup/,/Took/p' "$logs/5_1_grt.log" | grep -E "final|RSZ-00(46|94|98)" > "$work/timing_grt.txt"
sed -n '/^repair_timing -setup/,/Took/p' "$logs/4_1_cts.log" | grep -E "^ +0 \||final|RSZ-00(40|46|59|94)" > "$work/timing_cts.txt"
grep -E "RSZ-003[468]" "$logs/3_4_place_resized.log" > "$work/repair_design.txt"
grep -E "GRT-9038|GRT-9010|GRT-0752" "$logs/5_1_grt.log" > "$work/route.txt" || true
python3 -c "import json,sys; m=json.load(open(sys.argv[1])); print('wirelength_um', m['globalroute__global_route__wirelength'])" \
  "$logs/5_1_grt.json" >> "$work/route.txt"
sha1sum "$results/5_1_grt.odb" > "$work/database.sha1"
echo "measured $name in $work"
