#!/bin/bash
# Lane trim in rounds on the ECO's database (flow/lane_trim.py has the method).
#   lane_trim_run.sh ROUNDS CPUS THREADS
# Each round finds the knobs of its database, measures every variant at slow, typical and fast
# (TRIM_JOBS sessions at a time, one thread each), chooses up to three candidates with fewer
# knob kinds each, resizes and routes them side by side (lane_trim_apply.tcl, pinned to CPUS)
# and measures the routed results. Rounds take lane A and lane B in turn. The next round starts
# from the best candidate that gained in the trimmed lane without a loss in the other. Where none
# did (the routing moved the bits further than the model allowed), the round is dropped and the
# lane's next round leaves the data taps alone; a lane dropped twice, or whose round changes
# nothing, is not trimmed again. The lane wire step (LANE_WIRE) then
# moves a lane clock's tap, with the same test for keeping it. The database kept becomes 5_4_lane_trim.odb with its
# SPEF files; build/flow/reports/lane_trim.rpt has every round's choice and measurement.
set -euo pipefail
rounds=$1 cpus=$2 threads=$3
jobs=${TRIM_JOBS:-6}
flow=$(cd "$(dirname "$0")" && pwd)
top=$BUILD/lane_trim
rm -rf "$top"
mkdir -p "$top" "$BUILD/reports"
measure() {  # dir db spef_base variant corner changes
    CORNER=$5 TRIM_DB=$2 TRIM_SPEF=${3}_$5.spef TRIM_CHANGES=$6 TRIM_OUT=$1/$4_$5.txt \
        openroad -no_init -threads 1 -exit "$flow/lane_trim_measure.tcl" > "$1/$4_$5.log" 2>&1 \
        || { tail -5 "$1/$4_$5.log"; echo "lane trim: session $4 at $5 failed"; return 1; }
}
export -f measure
export flow
stage=5_3_eco
report=$BUILD/reports/lane_trim.rpt
: > "$report"
done_lanes=""
no_taps=""
for round in $(seq 1 "$rounds"); do
    # Rounds take lane A and lane B in turn, so that routing that misses in one lane does not
    # cost the other lane its gain
    lane=$( [ $((round % 2)) = 1 ] && echo a || echo b )
    other=$( [ "$lane" = a ] && echo b || echo a )
    if [[ "$done_lanes" == *$lane* ]]; then
        continue
    fi
    dir=$top/round_$round
    mkdir -p "$dir"
    for corner in slow typ fast; do
        test -s "$BUILD/${stage}_$corner.spef" || { echo "lane trim: no $BUILD/${stage}_$corner.spef"; exit 1; }
    done
    CORNER=slow TRIM_DB=$BUILD/$stage.odb TRIM_KNOBS=$dir/knobs.txt openroad -no_init -threads 1 \
        -exit "$flow/lane_trim_measure.tcl" > "$dir/knobs.log" 2>&1 || { tail -5 "$dir/knobs.log"; exit 1; }
    python3 "$flow/lane_trim.py" plan "$dir/knobs.txt" "$dir"
    for variant in $(cat "$dir/variants.txt"); do
        for corner in slow typ fast; do
            echo "$dir $BUILD/$stage.odb $BUILD/$stage $variant $corner $dir/$variant.changes"
        done
    done | xargs -P "$jobs" -L 1 bash -c 'measure "$0" "$1" "$2" "$3" "$4" "$5"'
    kinds=data,clock,tap
    if [[ "$no_taps" == *$lane* ]]; then
        kinds=data,clock
    fi
    # Candidates: the choice with every knob kind allowed, then with fewer kinds. The routing
    # moves a choice by up to 12 ps from its prediction (release 1.5 first pass), so each
    # candidate is routed and measured, side by side, and the best measured one is kept.
    candidates=""
    for set in $kinds data,clock data; do
        [[ " $candidates " == *" $set "* ]] && continue
        tag=c$(( $(echo $candidates | wc -w) + 1 ))
        python3 "$flow/lane_trim.py" choose "$dir/knobs.txt" "$dir" "$dir/changes_$tag.txt" "$lane" "$set" > /dev/null
        if [ ! -s "$dir/changes_$tag.txt" ]; then
            continue
        fi
        duplicate=0
        for index in $(seq 1 $(echo $candidates | wc -w)); do
            cmp -s "$dir/changes_$tag.txt" "$dir/changes_c$index.txt" && duplicate=1
        done
        if [ $duplicate = 1 ]; then
            rm -f "$dir/changes_$tag.txt" "$dir/changes_$tag.txt.rpt"
            continue
        fi
        candidates="$candidates $set"
        { echo "# round $round, lane $lane, candidate $tag (knobs $set), on $stage"; cat "$dir/changes_$tag.txt.rpt"; } >> "$report"
    done
    if [ -z "$candidates" ]; then
        echo "# round $round, lane $lane, knobs $kinds, on $stage: no choice gains; lane $lane trimmed no further" >> "$report"
        done_lanes="$done_lanes$lane"
        continue
    fi
    count=$(echo $candidates | wc -w)
    for index in $(seq 1 "$count"); do
        TRIM_FROM=$stage TRIM_TO=5_4_lane_trim_r${round}_c$index TRIM_CHANGES=$dir/changes_c$index.txt \
            taskset -c "$cpus" openroad -no_init -threads "$threads" -exit "$flow/lane_trim_apply.tcl" \
            > "$dir/apply_c$index.log" 2>&1 &
    done
    failed=0
    for index in $(seq 1 "$count"); do
        wait -n || failed=1
    done
    if [ $failed = 1 ]; then
        tail -n 5 "$dir"/apply_c*.log
        echo "lane trim: a candidate of round $round failed to route"
        exit 1
    fi
    for index in $(seq 1 "$count"); do
        for corner in slow typ fast; do
            echo "$dir $BUILD/5_4_lane_trim_r${round}_c$index.odb $BUILD/5_4_lane_trim_r${round}_c$index after_c$index $corner"
        done
    done | xargs -P "$jobs" -L 1 bash -c 'measure "$0" "$1" "$2" "$3" "$4" ""'
    before=$(python3 "$flow/lane_trim.py" worst "$dir" base "$lane")
    before_other=$(python3 "$flow/lane_trim.py" worst "$dir" base "$other")
    best=""
    for index in $(seq 1 "$count"); do
        python3 "$flow/lane_trim.py" verify "$dir" "$dir/changes_c$index.txt" after_c$index > /dev/null
        { echo "# candidate c$index"; sed -n '/^# measured after/,$p' "$dir/changes_c$index.txt.rpt"; } >> "$report"
        after=$(python3 "$flow/lane_trim.py" worst "$dir" after_c$index "$lane")
        after_other=$(python3 "$flow/lane_trim.py" worst "$dir" after_c$index "$other")
        echo "# round $round, candidate c$index: lane $lane $before -> $after ns, lane $other $before_other -> $after_other ns" >> "$report"
        if awk -v a="$after" -v b="$before" -v ao="$after_other" -v bo="$before_other" \
               'BEGIN { exit !(a > b && ao >= bo - 0.0005) }'; then
            if [ -z "$best" ] || awk -v a="$after" -v b="$best_after" 'BEGIN { exit !(a > b) }'; then
                best=$index best_after=$after
            fi
        fi
    done
    if [ -z "$best" ]; then
        if [[ "$no_taps" == *$lane* ]]; then
            echo "# round $round: no candidate gains; dropped, lane $lane trimmed no further" >> "$report"
            done_lanes="$done_lanes$lane"
        else
            echo "# round $round: no candidate gains; dropped, lane $lane's next round without the data taps" >> "$report"
            no_taps="$no_taps$lane"
        fi
        continue
    fi
    echo "# round $round: candidate c$best kept, lane $lane $before -> $best_after ns" >> "$report"
    next=5_4_lane_trim_r$round
    cp "$BUILD/5_4_lane_trim_r${round}_c$best.odb" "$BUILD/$next.odb"
    for corner in slow typ fast; do
        cp "$BUILD/5_4_lane_trim_r${round}_c${best}_$corner.spef" "$BUILD/${next}_$corner.spef"
    done
    stage=$next
done

# Lane wire: a lane clock's tap moved out along its trunk and resized (LANE_WIRE, lines of
# "instance master x y" split by ';'), kept on the same terms as a round
if [ -n "${LANE_WIRE:-}" ]; then
    dir=$top/wire
    mkdir -p "$dir"
    echo "$LANE_WIRE" | tr ';' '\n' | sed 's/^ *//' > "$dir/changes.txt"
    lane=$(sed -n 's/^lane_\([ab]\)_.*/\1/p' "$dir/changes.txt" | head -1)
    test -n "$lane" || { echo "lane wire: no lane in LANE_WIRE"; exit 1; }
    other=$( [ "$lane" = a ] && echo b || echo a )
    for corner in slow typ fast; do
        echo "$dir $BUILD/$stage.odb $BUILD/$stage base $corner"
    done | xargs -P 3 -L 1 bash -c 'measure "$0" "$1" "$2" "$3" "$4" ""'
    next=5_4_lane_wire
    TRIM_FROM=$stage TRIM_TO=$next TRIM_CHANGES=$dir/changes.txt \
        taskset -c "$cpus" openroad -no_init -threads "$threads" -exit "$flow/lane_wire_apply.tcl"
    for corner in slow typ fast; do echo "$dir $BUILD/$next.odb $BUILD/$next after $corner"; done \
        | xargs -P 3 -L 1 bash -c 'measure "$0" "$1" "$2" "$3" "$4" ""'
    before=$(python3 "$flow/lane_trim.py" worst "$dir" base "$lane")
    after=$(python3 "$flow/lane_trim.py" worst "$dir" after "$lane")
    before_other=$(python3 "$flow/lane_trim.py" worst "$dir" base "$other")
    after_other=$(python3 "$flow/lane_trim.py" worst "$dir" after "$other")
    { echo "# lane wire, lane $lane, on $stage:"; sed 's/^/#   /' "$dir/changes.txt"
      for corner in slow typ fast; do
          echo "# $corner before / after (setup hold, ns)"
          paste "$dir/base_$corner.txt" "$dir/after_$corner.txt" | awk '/^lane_/ {print "#   " $1, $2, $3, "/", $5, $6}'
      done; } >> "$report"
    if awk -v a="$after" -v b="$before" -v ao="$after_other" -v bo="$before_other" \
           'BEGIN { exit !(a <= b || ao < bo - 0.0005) }'; then
        echo "# lane wire: lane $lane $before -> $after ns, lane $other $before_other -> $after_other ns; dropped" >> "$report"
    else
        echo "# lane wire: lane $lane $before -> $after ns, lane $other $before_other -> $after_other ns; kept" >> "$report"
        stage=$next
    fi
fi
echo "# kept: $stage" >> "$report"
cp "$BUILD/$stage.odb" "$BUILD/5_4_lane_trim.odb"
for corner in slow typ fast; do cp "$BUILD/${stage}_$corner.spef" "$BUILD/5_4_lane_trim_$corner.spef"; done
cat "$report"
