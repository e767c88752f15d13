#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work_root=${MUTPROOF_DIR:-$root/build/mutproof}
cpus=${FORMAL_CPUS:-7-14}

run() {
  nice -n 10 taskset -c "$cpus" "$@"
}

# PROOFS
# Each proof names its miter, mutant patch, defines and related registers, and
# the wrong claims among them must fail with a counterexample.
all_proofs="feeder_07 feeder_94 partition_tags partition_14 slice_reset_order slice_07 slice_94
slice_14 feeder_07_every_cycle feeder_94_every_cycle feeder_inverted_first
partition_tags_every_cycle partition_tags_free partition_14_without_order partition_14_any_state
slice_reset_order_same_cycle slice_07_every_cycle slice_inverted_first slice_14_any_state"

setup() {
  defines=""
  related=""
  patch=""
  params=""
  instance=""
  case "$1" in
    feeder_07|feeder_07_every_cycle|feeder_inverted_first)
      miter=feeder; params="-G CONTROL_PHASE=1"; related="slot_first slot_flow"
      patch=mutant_07 ;;
    feeder_94|feeder_94_every_cycle)
      miter=feeder; params="-G CONTROL_PHASE=0"; related="slot_first slot_flow"
      patch=mutant_94 ;;
    partition_tags|partition_tags_every_cycle|partition_tags_free)
      miter=partition_tags
      related="first_p0 first_p1 flow_p0 flow_p1 g_group[*].u_group.first_p2 g_group[*].u_group.bypass_p2" ;;
    partition_14|partition_14_without_order|partition_14_any_state)
      miter=partition_reset; patch=mutant_14 ;;
    slice_reset_order|slice_reset_order_same_cycle)
      miter=slice_reset_order ;;
    slice_07|slice_07_every_cycle|slice_inverted_first|slice_94)
      miter=slice; patch=mutant_${1#slice_}; patch=${patch%_every_cycle}; instance="sme_feeder #("
      related="slot_first slot_flow u_part*.first_p0 u_part*.first_p1 u_part*.flow_p0 u_part*.flow_p1
               u_part*.g_group[*].u_group.first_p2 u_part*.g_group[*].u_group.bypass_p2" ;;
    slice_14|slice_14_any_state)
      miter=slice; patch=mutant_14; defines="-D MUTANT_14"; instance="sme_partition u_part0 (" ;;
    *)
      echo "prove: unknown proof $1" >&2
      return 1 ;;
  esac
  case "$1" in
    *_inverted_first) patch=inverted_first ;;
    *_every_cycle) defines="-D CLAIM_EVERY_CYCLE" ;;
    partition_tags_free) defines="-D TAGS_FREE" ;;
    partition_14_without_order) defines="-D WITHOUT_RESET_ORDER" ;;
    *_14_any_state) defines="$defines -D WITHOUT_START_STATE" ;;
    slice_reset_order_same_cycle) defines="-D CLAIM_SAME_CYCLE" ;;
  esac
  case "$1" in
    *_every_cycle|*_inverted_first|partition_tags_free|*_without_order|*_any_state|*_same_cycle)
      expect=FAIL ;;
    *) expect=PASS ;;
  esac
}

# SOURCES
partition_files="rtl/sme_clock_mux.sv rtl/sme_clock_gate.sv rtl/sme_ram_64x256.sv rtl/sme_phase_reg.sv
rtl/sme_char_decode.sv rtl/sme_group.sv rtl/sme_cfg_node.sv rtl/sme_partition.sv"

sources() {
  case "$miter" in
    feeder) echo "rtl/sme_wide_reg.sv rtl/sme_queue.sv rtl/sme_feeder.sv" ;;
    partition_*) echo "$partition_files" ;;
    slice*)
      python3 -c 'import json; print(" ".join(json.load(open("'"$root"'/design.json"))["files"]))' ;;
  esac
}

prove() {
  local name=$1
  setup "$name" || return 1
  local work=$work_root/$name
  rm -rf "$work"
  mkdir -p "$work"

  # RTL COPY
  # The copy drops the RTL's concurrent assertions, which the formal front end
  # does not read in their $past form. They have no effect on the logic.
  cp -r "$root/rtl" "$work/rtl"
  perl -0pi -e 's/^[ \t]*\w+:[ \t]*assert property\b.*?;\n//msg' "$work"/rtl/*.sv
  local files
  files=$(sources | tr "\n" " ")
  local mutant_file=""
  if [ -n "$patch" ]; then
    mkdir -p "$work/mutant"
    cp -r "$work/rtl" "$work/mutant/rtl"
    patch -s -p1 -d "$work/mutant" < "$here/mutants/$patch.patch" || return 1
    local changed
    changed=$(sed -n 's|^+++ b/||p' "$here/mutants/$patch.patch")
    local module
    module=$(basename "$changed" .sv)
    mutant_file=$work/mutant/$changed
    sed -i "s/^module $module\\b/module ${module}_mutant/" "$mutant_file"

    # The mutant slice takes the mutant module at the mutated instance only.
    if [ -n "$instance" ]; then
      sed -e 's/^module sme_slice\b/module sme_slice_mutant/' \
          -e "s/^\( *\)$instance/\1${module}_mutant ${instance#* }/" \
          "$work/rtl/sme_slice.sv" > "$work/mutant/sme_slice.sv"
      grep -q "${module}_mutant" "$work/mutant/sme_slice.sv" || return 1
      mutant_file="$mutant_file $work/mutant/sme_slice.sv"
    fi
  fi

  # MITER NETLIST
  local boxes="--blackboxed-module ICGx1_ASAP7_75t_R"
  for ram in sme_ram_64x256 sme_ram_256x256 sme_ram_2048x39 sme_ram_128x64; do
    boxes="$boxes --blackboxed-module $ram"
  done
  local cut=""
  if [ "$miter" = slice_reset_order ]; then
    boxes="$boxes --blackboxed-module sme_partition"
    cut="delete t:sme_partition t:sme_ram_*; setundef -undriven -anyseq;"
  fi
  local top=${miter}_miter
  [ "$miter" = slice_reset_order ] && top=slice_reset_order
  (
    cd "$work" &&
    run yosys -q -l prepare.log -p "read_slang $defines $params --top $top $boxes \
        $here/cells.sv $root/tb/sram/fakeram7_64x256.sv $root/tb/sram/fakeram7_256x256.sv \
        $root/tb/sram/fakeram7_2048x39.sv $root/tb/sram/fakeregfile_128x64.sv \
        $files $mutant_file $here/$top.sv;
      hierarchy -top $top; proc; flatten; $cut memory_map; opt_clean; chformal -lower;
      write_json prepared.json" &&
    if [ "$miter" = slice_reset_order ]; then
      run python3 "$here/miter.py" prepared.json model.json --top "$top" --single
    else
      # shellcheck disable=SC2086
      run python3 "$here/miter.py" prepared.json model.json --top "$top" \
        --copies $( [ "$miter" = partition_tags ] && echo "a b" || echo "rtl mutant" ) \
        --related $related
    fi
  ) > "$work/miter.log" 2>&1 || { echo "prove: $name could not build its miter (see $work)"; return 1; }

  # PROOF
  cp "$here/$miter.sby" "$work/proof.sby"
  local start=$SECONDS
  (cd "$work" && run sby -f proof.sby > sby.log 2>&1)
  local seconds=$((SECONDS - start))
  local verdict
  verdict=$(cut -d' ' -f1 "$work/proof/status" 2>/dev/null || echo ERROR)
  local detail
  detail=$(sed -n 's/^miter: //p' "$work/miter.log")
  if [ "$verdict" = FAIL ]; then
    detail=$(grep -m 1 'failed assertion' "$work/sby.log" |
      sed 's/.*failed assertion [^.]*\.\\\{0,1\}\([^ ]*\) at \(.*\)$/\1 \2/; s/\$[0-9]* / /' |
      sed 's|_witness_[^ ]* [./]*.*tests/formal/|tests/formal/|')
  fi
  printf '%-30s %-7s expected %-5s %4d s  %s\n' "$name" "$verdict" "$expect" "$seconds" "$detail"
  [ "$verdict" = "$expect" ]
}

passed=0
failed=0
for name in ${*:-$all_proofs}; do
  if prove "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
