#!/usr/bin/env bash
# Check that the stash mark ECO's plan follows from its inputs alone.
#
# Runs eco/stash_mark/plan_patch.py on one anchors file and blocked list under
# three string hash seeds of the interpreter and fails unless the three runs
# write byte-identical gate lists, used-spare lists, net lists and netlists.
# With --expect FILE it also fails unless the lists have the sha256 sums that
# FILE gives; with --same DIR, unless they equal the lists in DIR (the ones
# that the ECO's layout was built from).
#
# usage: seed_check.sh ANCHORS BLOCKED OUT_DIR [--plan SCRIPT] [--expect FILE] [--same DIR]

set -uo pipefail

if (( $# < 3 )); then
  echo "seed-check: usage: $0 ANCHORS BLOCKED OUT_DIR [--plan SCRIPT] [--expect FILE] [--same DIR]"
  exit 2
fi
anchors=$1 blocked=$2 out=$3
shift 3
plan=eco/stash_mark/plan_patch.py
expect=""
same=""
while (( $# > 0 )); do
  case $1 in
    --plan) plan=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --same) same=$2; shift 2 ;;
    *) echo "seed-check: FAIL, unknown argument $1"; exit 2 ;;
  esac
done
for file in "$anchors" "$blocked" "$plan"; do
  [[ -e $file ]] || { echo "seed-check: FAIL, $file is missing"; exit 1; }
done

seeds=(0 1 2)
lists=(patch.txt spares_used.txt nets.txt patch.v)
rm -rf "$out"
failed=0
# the three plans run side by side, one process each
pids=()
for seed in "${seeds[@]}"; do
  dir=$out/seed$seed
  mkdir -p "$dir"
  PYTHONHASHSEED=$seed python3 "$plan" "$anchors" --exclude "$blocked" \
    --patch "$dir/patch.txt" --used "$dir/spares_used.txt" --nets "$dir/nets.txt" \
    --verilog "$dir/patch.v" > "$dir/plan.log" 2>&1 &
  pids+=($!)
done
for index in "${!seeds[@]}"; do
  seed=${seeds[$index]}
  dir=$out/seed$seed
  if ! wait "${pids[$index]}"; then
    echo "seed-check: FAIL, the plan stopped under PYTHONHASHSEED=$seed:"
    tail -n 5 "$dir/plan.log"
    exit 1
  fi
  summary=$(grep -E '^plan_patch: [0-9]+ spares from' "$dir/plan.log")
  [[ -n $summary ]] || { echo "seed-check: FAIL, no summary line in $dir/plan.log"; exit 1; }
  echo "seed-check: PYTHONHASHSEED=$seed: ${summary#plan_patch: }"
  (cd "$dir" && sha256sum "${lists[@]}") > "$dir/lists.sha256"
done

# the three seeds' lists, byte for byte
for seed in "${seeds[@]:1}"; do
  for list in "${lists[@]}"; do
    if ! cmp -s "$out/seed0/$list" "$out/seed$seed/$list"; then
      echo "seed-check: FAIL, $list differs between PYTHONHASHSEED=0 and PYTHONHASHSEED=$seed"
      failed=1
    fi
  done
done

# the lists against the recorded sums
if [[ -n $expect ]]; then
  if [[ ! -f $expect ]]; then
    echo "seed-check: FAIL, $expect is missing"
    failed=1
  elif ! (cd "$out/seed0" && sha256sum --quiet -c) < "$expect"; then
    echo "seed-check: FAIL, the lists differ from the sums in $expect"
    failed=1
  fi
fi

# the lists against the ones that the layout was built from
if [[ -n $same ]]; then
  for list in "${lists[@]}"; do
    if [[ ! -f $same/$list ]]; then
      echo "seed-check: FAIL, $same/$list is missing"
      failed=1
    elif ! cmp -s "$out/seed0/$list" "$same/$list"; then
      echo "seed-check: FAIL, $list differs from $same/$list"
      failed=1
    fi
  done
fi

if (( failed )); then
  exit 1
fi
echo "seed-check: PASS, ${#seeds[@]} hash seeds wrote byte-identical lists$([[ -n $expect ]] && echo ", equal to $expect")$([[ -n $same ]] && echo ", equal to $same")"
sed 's/^/seed-check:   /' "$out/seed0/lists.sha256"
