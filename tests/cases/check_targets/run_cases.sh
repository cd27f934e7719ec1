#!/bin/bash
set -u

build=${TARGETS_BUILD:-build/targets}
openroad="openroad -no_init -exit -threads ${TARGETS_THREADS:-2}"
cases=tests/cases/check_targets
mkdir -p $build/cases

# CASES
# script, level it changes, targets that must fail
table=(
  "slvt_swap slice slice_slvt flat_slvt"
  "slvt_swap hub hub_slvt"
  "hold_buffers slice slice_hold_area flat_hold_area"
  "hold_buffers hub hub_hold_area"
  "eco_hold_buffers hub hub_hold_area"
  "core_shrunk placed slice_utilization"
  "group_pins_south slice slice_pin_sides"
  "outline_wide hub hub_outline"
  "channel_wide hub hub_channels"
  "tile_pins_east hub hub_pin_sides"
)

run_check() {
  SLICE_ODB=$1 HUB_ODB=$2 SLICE_PLACED_ODB=${4:-$SLICE_PLACED_ODB} $openroad scripts/check_targets.tcl > $3 2>&1
}

verdicts() {
  awk '$4 == "PASS" || $4 == "FAIL" { print $1, $2, $4 }' $1
}

# BASELINE
for input in "$SLICE_ODB" "$SLICE_PLACED_ODB" "$HUB_ODB"; do
  if [ ! -f "$input" ]; then
    echo "check-targets-bad: $input is missing"
    exit 1
  fi
done
run_check $SLICE_ODB $HUB_ODB $build/baseline.log
verdicts $build/baseline.log > $build/baseline.txt
if [ $(wc -l < $build/baseline.txt) -ne 11 ]; then
  echo "check-targets-bad: the unchanged databases give $(wc -l < $build/baseline.txt) of 11 target lines"
  cat $build/baseline.log
  exit 1
fi

# RUNS
# A case passes when check_targets fails, every target named for the case
# fails at a figure other than the unchanged one, and every other target keeps
# its verdict from the unchanged databases.
wrong=0
for row in "${table[@]}"; do
  read -r script level expected <<< "$row"
  name=${script}_$level
  database=$build/cases/$name.odb
  log=$build/cases/$name.log
  case $level in
    slice) input=$SLICE_ODB ;;
    placed) input=$SLICE_PLACED_ODB ;;
    *) input=$HUB_ODB ;;
  esac

  if ! CASE_INPUT=$input CASE_OUTPUT=$database $openroad $cases/$script.tcl > $build/cases/$name.make.log 2>&1; then
    echo "$name: the case could not be made"
    tail -5 $build/cases/$name.make.log
    wrong=$((wrong + 1))
    continue
  fi
  case $level in
    slice) run_check $database $HUB_ODB $log ;;
    placed) run_check $SLICE_ODB $HUB_ODB $log $database ;;
    *) run_check $SLICE_ODB $database $log ;;
  esac
  status=$?
  rm -f $database

  faults=()
  if [ $status -eq 0 ]; then
    faults+=("check_targets passed")
  fi
  while read -r target figure result; do
    line=$(awk -v target=$target '$1 == target { print $2, $4 }' $log)
    read -r case_figure case_result <<< "$line"
    if [ -z "$line" ]; then
      faults+=("$target not reported")
    elif [[ " $expected " == *" $target "* ]]; then
      if [ "$case_result" != FAIL ]; then
        faults+=("$target $case_result")
      elif [ "$case_figure" = "$figure" ]; then
        faults+=("$target figure unchanged at $figure")
      elif [ "$result" = FAIL ]; then
        echo "$name: note: $target already fails on the unchanged databases ($figure)"
      fi
    elif [ "$case_result" != "$result" ]; then
      faults+=("$target $case_result, $result on the unchanged databases")
    fi
  done < $build/baseline.txt

  if [ ${#faults[@]} -eq 0 ]; then
    echo "$name: fails on $expected"
  else
    echo "$name: WRONG: $(IFS=';'; echo "${faults[*]}")"
    wrong=$((wrong + 1))
  fi
done

if [ $wrong -ne 0 ]; then
  echo "check-targets-bad: $wrong of ${#table[@]} cases wrong"
  exit 1
fi
echo "check-targets-bad: all ${#table[@]} cases fail for their own reason"
