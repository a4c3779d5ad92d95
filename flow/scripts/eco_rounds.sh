#!/bin/bash
# ECO stage driver: round 0 is the routed block and its extraction; each later round is
# an openroad session of eco.tcl on the round before, until a round's extraction meets
# every target or MAX_ROUNDS have run; a last session writes 5_eco.odb from the last
# round. A round whose stamp (named by the stage's hash) exists is not run again, so a
# stopped stage goes on from its last whole round.
# Environment: FLOW_DIR, PROJECT_ROOT, ROUND_HASH, ECO_THREADS.
set -euo pipefail

# Two rounds. On the rebuilt third pass (14 threads) round 1 took the routed block from
# -0.704 to -0.159 ns, its 710 changed nets routing clean in about 36 minutes; round 2
# changed 191 nets and read +0.004 ns extracted (trial of the round on 8 threads). A
# round 2 with 0.25 ns of setup margin changed 523 nets, whose detailed route stood at
# 2,321 violations after six iterations and 63 minutes, most of them shorts on Metal2 to
# Metal5 between x = 1,900 and 2,200 um, y = 200 to 300 um; it was stopped there.
MAX_ROUNDS=2

cd "$FLOW_DIR"
mkdir -p stamps logs reports
summary=reports/5_3_eco_rounds.txt
run="openroad -no_init -threads $ECO_THREADS -exit"

stamp() { echo "stamps/5_eco_round$1.$ROUND_HASH"; }
rm -f $(ls stamps/5_eco_round* stamps/5_eco_met.* 2>/dev/null | grep -v "\.$ROUND_HASH\$" || true)

# ROUND 0
if [ ! -e "$(stamp 0)" ]; then
  rm -f parasitics_slow.spef parasitics_fast.spef
  EXTRACT_DB="$FLOW_DIR/5_route.odb" $run -log logs/5_3_round0.log "$PROJECT_ROOT/flow/scripts/extract.tcl"
  cp 5_route.odb 5_3_round0.odb
  for corner in slow fast; do
    mv "parasitics_$corner.spef" "5_3_round0_$corner.spef"
  done
  echo "round 0: routed block (5_route), extracted" > "$summary"
  touch "$(stamp 0)"
fi

# ROUNDS
last=0
for round in $(seq 1 $MAX_ROUNDS); do
  if [ -e "$(stamp $round)" ]; then
    last=$round
    continue
  fi
  if [ -e "stamps/5_eco_met.$ROUND_HASH" ]; then
    break
  fi
  rm -f 5_3_eco_outcome
  status=0
  ECO_ROUND=$round $run -log "logs/5_3_round$round.log" "$PROJECT_ROOT/flow/scripts/eco.tcl" || status=$?
  outcome=$(cat 5_3_eco_outcome 2>/dev/null || true)
  if [ "$status" -ne 0 ] || [ -z "$outcome" ]; then
    # A later round that stops leaves the last whole round as the stage's result, and
    # says so; the first round has nothing before it to keep.
    echo "round $round: the session stopped with exit status $status (log logs/5_3_round$round.log); the stage keeps round $last" | tee -a "$summary"
    if [ "$round" -eq 1 ]; then
      exit 1
    fi
    break
  fi
  case "$outcome" in
    "met $last")
      echo "round $last met every target on its extraction; no round $round" | tee -a "$summary"
      touch "stamps/5_eco_met.$ROUND_HASH"
      break ;;
    "round $round")
      echo "round $round: repaired, rerouted and extracted (report 5_3_round$round)" | tee -a "$summary"
      last=$round
      touch "$(stamp $round)" ;;
    *)
      echo "round $round: unexpected outcome '$outcome'" | tee -a "$summary"
      exit 1 ;;
  esac
done

# LAST SESSION
rm -f 5_3_eco_outcome
ECO_ROUND=final ECO_LAST=$last $run -log logs/5_3_final.log "$PROJECT_ROOT/flow/scripts/eco.tcl"
if [ "$(cat 5_3_eco_outcome)" != "final $last" ]; then
  echo "final session: unexpected outcome" | tee -a "$summary"
  exit 1
fi
echo "stage result: round $last (5_eco.odb)" | tee -a "$summary"
