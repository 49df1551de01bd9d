#!/usr/bin/env bash
# The lane's ECO rounds, from 5_route into 5_eco. Each round (eco_final.tcl) routes again only what
# it touches, so its extraction moves little; the rounds go on until the routed extraction meets
# setup and hold in both modes and has no pin over the slew or capacitance limits, as sign-off
# judges them, four rounds at most. A round whose router stops on a pin without access points
# (DRT-1231) is tried again with that pin's net routed again too (ECO_RIPUP_PINS), four tries at
# most, and then once more with every signal net routed. Those pins are kept with the round's key,
# and a round begun again on the same inputs starts from its last try.
#
# A round whose inputs are unchanged in content is not run again: each round's key is the md5 of
# its input database and extraction, of every file under flow/ but this loop and eco_slack.tcl (which
# only judge a round) and of the OpenROAD version, written beside its output once the output is
# extracted. A round with a matching key is judged again, not rebuilt.
set -uo pipefail
cd "$PROJECT_ROOT"
build=$LEVEL_BUILD
input=5_route
rounds=4
tries=4

round_key() {
  [ -f "$build/$1.odb" ] && [ -f "$build/$1.spef" ] || return 1
  { md5sum "$build/$1.odb" "$build/$1.spef" | awk '{print $1}'
    find flow -type f ! -path flow/scripts/eco_final.sh ! -path flow/scripts/eco_slack.tcl ! -name '*.pyc' -print0 \
      | sort -z | xargs -0 md5sum
    openroad -version
  } | md5sum | awk '{print $1}'
}

for round in $(seq 1 $rounds); do
  output=5_eco_$round
  log=$build/logs/$output.log
  key=$(round_key "$input") || { echo "eco_final: no key for the inputs of $output"; exit 1; }
  if [ -f "$build/$output.odb" ] && [ -f "$build/$output.spef" ] && [ -f "$build/$output.key" ] \
     && [ "$(cat "$build/$output.key")" = "$key" ]; then
    echo "eco_final: round $round has the inputs of $output, which is kept"
  else
    rm -f "$build/$output.key"
    pins=$build/$output.ripup_pins
    # The pins that earlier tries on these same inputs stopped on are kept, with the key they were
    # found at, so that a round begun again after a stop starts where its last try did, rather
    # than routing again the tries that are known to stop.
    if [ -f "$build/$output.ripup_key" ] && [ -f "$pins" ] && [ "$(cat "$build/$output.ripup_key")" = "$key" ]; then
      echo "eco_final: round $round starts with the $(grep -c . "$pins") pins that earlier tries on its inputs stopped on"
    else
      : > "$pins"
      echo "$key" > "$build/$output.ripup_key"
    fi
    try=$(( $(grep -c . "$pins") + 1 ))
    [ $try -gt 1 ] && log=$build/logs/${output}_try$try.log
    while :; do
      ECO_INPUT=$input ECO_OUTPUT=$output ECO_RIPUP_PINS=$pins openroad -threads "$THREADS" -exit -no_init \
        flow/scripts/eco_final.tcl > "$log" 2>&1
      status=$?
      [ $status -ne 0 ] && grep -q "DRT-1231" "$log" || break
      pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
      if [ -z "$pin" ] || grep -qxF "$pin" "$pins"; then
        echo "eco_final: round $round, try $try, stopped on DRT-1231 at ${pin:-a pin not named}, which an earlier try had already routed again"
        break
      fi
      if [ $try -ge $tries ]; then
        echo "eco_final: round $round stopped on DRT-1231 in $try tries"
        break
      fi
      echo "eco_final: round $round, try $try, stopped on DRT-1231 at $pin; the next try routes its net again"
      echo "$pin" >> "$pins"
      try=$((try + 1))
      log=$build/logs/${output}_try$try.log
    done
    if [ $status -ne 0 ] && grep -q "DRT-1231" "$log"; then
      echo "eco_final: round $round runs again with every signal net routed"
      log=$build/logs/${output}_all.log
      ECO_INPUT=$input ECO_OUTPUT=$output ECO_REROUTE_SIGNALS=1 openroad -threads "$THREADS" -exit -no_init \
        flow/scripts/eco_final.tcl > "$log" 2>&1
      status=$?
    fi
    if [ $status -ne 0 ]; then
      echo "eco_final: round $round failed, see $log"
      exit 1
    fi

    EXTRACT_STAGE=$output openroad -threads "$THREADS" -exit -no_init flow/scripts/extract.tcl \
      > "$build/logs/${output}_extract.log" 2>&1 || { echo "eco_final: extraction of $output failed"; exit 1; }
    echo "$key" > "$build/$output.key"
  fi
  SLACK_STAGE=$output openroad -threads "$THREADS" -exit -no_init flow/scripts/eco_slack.tcl \
    > "$build/logs/${output}_slack.log" 2>&1 || { echo "eco_final: timing of $output failed"; exit 1; }
  figures=$(grep "^eco_slack: " "$build/logs/${output}_slack.log")
  if [ -z "$figures" ]; then
    echo "eco_final: no timing line for $output"
    exit 1
  fi
  echo "eco_final: round $round, $figures"
  read -r setup hold shift_hold slew cap <<< "$(echo "$figures" | awk '{print $4, $6, $8, $10, $12}')"
  if [ -z "$cap" ]; then
    echo "eco_final: the timing line of $output lacks a figure: $figures"
    exit 1
  fi
  met=$(awk -v s="$setup" -v h="$hold" -v t="$shift_hold" -v w="$slew" -v c="$cap" \
    'BEGIN {print (s >= 0 && h >= 0 && t >= 0 && w == 0 && c == 0) ? 1 : 0}')
  input=$output
  if [ "$met" = 1 ]; then
    break
  fi
  if [ "$round" = "$rounds" ]; then
    echo "eco_final: timing or slew still missed after $rounds rounds; 5_eco takes the last round, and sign-off judges it"
  fi
done

cp "$build/$input.odb" "$build/5_eco.odb"
cp "$build/$input.spef" "$build/5_eco.spef"
echo "eco_final: 5_eco is $input"
