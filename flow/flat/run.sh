#!/usr/bin/env bash
# Flat timing run: netlists, one sta session per mode and corner, the partitions alone, report
set -uo pipefail

run=${FLAT_RUN:?}
sessions=${FLAT_SESSIONS-func:slow func:fast shift:slow shift:fast}
alone=${FLAT_ALONE-prf_bank:slow prf_bank:fast prf_rename:slow prf_rename:fast}
threads=${NUM_CORES:-4}
limit=${FLAT_SESSION_TIMEOUT:-3600}
flow=$(dirname "$0")
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

rm -rf "$run"
mkdir -p "$run/netlists"

# Netlists
declare -A odb=([prf_top]=$FLAT_TOP_ODB [prf_bank]=$FLAT_BANK_ODB [prf_rename]=$FLAT_RENAME_ODB)
for level in prf_top prf_bank prf_rename; do
  NETLIST_ODB=${odb[$level]} NETLIST_OUT=$run/netlists/$level.v \
    timeout "$limit" openroad -no_init -exit "$flow/netlist.tcl" > "$run/netlists/$level.log" 2>&1
  echo $? > "$run/netlists/$level.exit"
done

# Flat sessions, one at a time
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  folder=$run/${mode}_$corner
  mkdir -p "$folder"
  sdc=FLAT_${mode^^}_SDC
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_FIGURES=$folder/figures.txt \
    FLAT_SDC=${!sdc} FLAT_TOP_V=$run/netlists/prf_top.v FLAT_BANK_V=$run/netlists/prf_bank.v \
    FLAT_RENAME_V=$run/netlists/prf_rename.v \
    timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit "$flow/flat.tcl" > "$folder/sta.log" 2>&1
  echo $? > "$folder/exit"
  echo "flat: $mode $corner exited with $(cat "$folder/exit")"
done

# Each partition alone on its own constraints
declare -A spef=([prf_bank]=$FLAT_BANK_SPEF [prf_rename]=$FLAT_RENAME_SPEF)
for item in $alone; do
  level=${item%:*}
  corner=${item#*:}
  folder=$run/alone_${level}_$corner
  mkdir -p "$folder"
  FLAT_LEVEL=$level FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_FIGURES=$folder/figures.txt \
    FLAT_NETLIST=$run/netlists/$level.v FLAT_SPEF=${spef[$level]} FLAT_SDC=constraints/$level.func.sdc \
    timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit "$flow/alone.tcl" > "$folder/sta.log" 2>&1
  echo $? > "$folder/exit"
  echo "flat: $level alone $corner exited with $(cat "$folder/exit")"
done

python3 "$flow/report.py" --run "$run" --sessions "$sessions" --alone "$alone" \
  --input "top_odb=$FLAT_TOP_ODB" --input "top_spef=$FLAT_TOP_SPEF" \
  --input "bank_odb=$FLAT_BANK_ODB" --input "bank_spef=$FLAT_BANK_SPEF" \
  --input "rename_odb=$FLAT_RENAME_ODB" --input "rename_spef=$FLAT_RENAME_SPEF" \
  --input "func_sdc=$FLAT_FUNC_SDC" --input "shift_sdc=$FLAT_SHIFT_SDC" \
  $(for level in prf_bank prf_rename; do for mode in func shift; do
      echo "--partition-sdc $level:$mode=${FLAT_PARTITION_SDC_DIR:-constraints}/$level.$mode.sdc"; done; done) \
  --unannotated-limit "${FLAT_UNANNOTATED_LIMIT:-10}" \
  $([ "${FLAT_DEVELOPMENT:-0}" = 1 ] && echo --development) --output "$run/flat.rpt"
