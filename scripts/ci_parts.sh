#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The landing checks run as parts, each a make target with the cores and the
# memory that it takes at most. The two flows take a lane of their own (8
# cores, 5 GB), one after another; the other parts share the rest, and all
# of it once the flows are done. A part starts when the parts it reads from
# have passed and its cores and memory are free, so the parts never hold
# more cores than the machine has nor more than 42 of its 47 GB. Parts start
# in the order listed, and none passes a part that is ready but waits for
# cores or memory, since the two timing runs hold the longest step (the
# constraint audit, about 25 minutes a mode) and must start first. Each
# part's log is printed whole when it ends.
CORES=15
MEMORY=42
FLOW_CORES=8
FLOW_MEMORY=5
mkdir -p build/ci
rm -f build/ci/*.time

# name, cores, memory in GB, the part it follows and the target; flows
# first, in the order they run. The repaired copy's function part reads no
# layout and starts beside the flows; release 1.1's follows the grade's flow,
# whatever its result. A timing run takes about 13 GB while its timing
# sessions run.
parts=(
  "repair-flow    8  5 -               ci-repair-flow"
  "grade-flow     8  5 -               ci-grade-flow"
  "repair-func    4  5 -               ci-repair-function"
  "repair-timing  4 13 repair-flow     ci-repair-timing"
  "grade-timing   4 13 grade-flow      ci-grade-timing"
  "function       4  5 ~grade-flow     ci-function"
  "repair-checks  1  3 repair-flow     ci-repair-checks"
  "grade-checks   1  3 grade-flow      ci-grade-checks"
  "repair-reset   2  4 grade-flow      ci-repair-reset"
  "repair-equiv   4  3 repair-flow     ci-repair-equivalence"
  "grade-equiv    4  3 grade-flow      ci-grade-equivalence"
)

declare -A cores memory after target state pid started
order=()
for line in "${parts[@]}"; do
  read -r name count gigabytes dependency make_target <<< "$line"
  order+=("$name")
  cores[$name]=$count
  memory[$name]=$gigabytes
  after[$name]=$dependency
  target[$name]=$make_target
  state[$name]=waiting
done

is_flow() {
  [[ $1 == *-flow ]]
}

finish() {
  local name=$1 status=$2
  local seconds=$((SECONDS - started[$name]))
  printf '%-13s %2d cores %2d GB  %3d min %02d s  exit %d\n' "$name" "${cores[$name]}" "${memory[$name]}" \
    $((seconds / 60)) $((seconds % 60)) "$status" > "build/ci/$name.time"
  echo "==== $name"
  cat "build/ci/$name.log" "build/ci/$name.time"
}

free=$((CORES - FLOW_CORES))
free_memory=$((MEMORY - FLOW_MEMORY))
flow_busy=0
flows_left=2
while :; do
  # parts that ended
  for name in "${order[@]}"; do
    if [[ ${state[$name]} == running ]] && ! kill -0 "${pid[$name]}" 2>/dev/null; then
      wait "${pid[$name]}"
      status=$?
      if [[ $status -eq 0 ]]; then state[$name]=passed; else state[$name]=failed; fi
      finish "$name" "$status"
      if is_flow "$name"; then
        flow_busy=0
        flows_left=$((flows_left - 1))
        if [[ $flows_left -eq 0 ]]; then
          free=$((free + FLOW_CORES))
          free_memory=$((free_memory + FLOW_MEMORY))
        fi
      else
        free=$((free + cores[$name]))
        free_memory=$((free_memory + memory[$name]))
      fi
    fi
  done

  # parts that can start
  blocked=0
  for name in "${order[@]}"; do
    [[ ${state[$name]} == waiting ]] || continue
    dependency=${after[$name]}
    if [[ $dependency == ~* ]]; then
      [[ ${state[${dependency#\~}]} == passed || ${state[${dependency#\~}]} == failed \
        || ${state[${dependency#\~}]} == skipped ]] || continue
    elif [[ $dependency != - ]]; then
      case ${state[$dependency]} in
        passed) ;;
        failed|skipped)
          state[$name]=skipped
          echo "==== $name: skipped, $dependency did not pass"
          if is_flow "$name"; then
            flows_left=$((flows_left - 1))
            if [[ $flows_left -eq 0 && $flow_busy -eq 0 ]]; then
              free=$((free + FLOW_CORES))
              free_memory=$((free_memory + FLOW_MEMORY))
            fi
          fi
          continue ;;
        *) continue ;;
      esac
    fi
    if is_flow "$name"; then
      [[ $flow_busy -eq 0 ]] || continue
      flow_busy=1
    else
      [[ $blocked -eq 0 ]] || continue
      if [[ ${cores[$name]} -gt $free || ${memory[$name]} -gt $free_memory ]]; then
        blocked=1
        continue
      fi
      free=$((free - cores[$name]))
      free_memory=$((free_memory - memory[$name]))
    fi
    started[$name]=$SECONDS
    make "${target[$name]}" > "build/ci/$name.log" 2>&1 &
    pid[$name]=$!
    state[$name]=running
  done

  busy=0
  for name in "${order[@]}"; do
    [[ ${state[$name]} == waiting || ${state[$name]} == running ]] && busy=1
  done
  [[ $busy -eq 1 ]] || break
  sleep 5
done

echo "==== wall times"
failed=0
for name in "${order[@]}"; do
  if [[ -f build/ci/$name.time ]]; then
    cat "build/ci/$name.time"
  else
    printf '%-13s %s\n' "$name" "${state[$name]}"
  fi
  [[ ${state[$name]} == passed ]] || failed=$((failed + 1))
done
echo "parts: $((${#order[@]} - failed)) passed, $failed failed or skipped, $SECONDS s"
test "$failed" -eq 0
