#!/bin/sh
# signoff_all.sh LOGDIR OUT OUT_133: rebuild the block and sign it off, one verdict line per step. One layout is
# signed off at both speed grades, one run after the other.
logs=$1
out=$2
out_133=$3
make=${MAKE:-make}
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
status=0

step() {
    name=$1
    shift
    start=$(date +%s)
    "$@" > "$logs/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    if [ $code -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi
    printf '%-28s %s %6d s\n' "$name" "$verdict" "$seconds" | tee -a "$summary"
    return $code
}

# The sign-off command ends with 0 on an open verdict too, so only its last line decides.
# Each sign-off leaves one core to the bench, whose twelve runs must end within 40 s.
cores=$(( $(nproc) - 1 ))
# With SIGNOFF_RELEASE=1 each sign-off holds the release bars and compares its record.
release=
[ "$SIGNOFF_RELEASE" = 1 ] && release=--release
signoff_step() {
    signoff run "$1" $release -j "$cores" --out "$2" || return 1
    tail -1 "$logs/$3.log" | grep -q '^SIGNOFF PASS'
}

# BUILD
# Each build step needs the one before it, so the first failure ends the build.
step synthesis $make --no-print-directory synth &&
step layout $make --no-print-directory place route gds &&
step handoff $make --no-print-directory handoff
built=$?

# CHECKS
# Every check runs on the same database, whatever the others gave.
if [ $built -eq 0 ]; then
    step signoff signoff_step signoff/pteropod_compact.toml "$out" signoff
    step signoff-133 signoff_step signoff/pteropod_compact_133.toml "$out_133" signoff-133
    step scan-sim $make --no-print-directory scan-sim
    step scan-sim-routed $make --no-print-directory scan-sim-routed
    step xcheck $make --no-print-directory xcheck
    step slip-unit $make --no-print-directory slip-unit
    step core-stop-sweep $make --no-print-directory core-stop-sweep
    step flag-unit $make --no-print-directory flag-unit
    step flag-unit-previous $make --no-print-directory flag-unit-previous
    step bench-previous $make --no-print-directory bench-previous
    step presetn-slow-core $make --no-print-directory presetn-slow-core
    step presetn-slow-core-previous $make --no-print-directory presetn-slow-core-previous
    step bridge-unit $make --no-print-directory bridge-unit
    step bridge-unit-previous $make --no-print-directory bridge-unit-previous
    step scan-end $make --no-print-directory scan-end
    step scan-end-previous $make --no-print-directory scan-end-previous
    step gap-merge $make --no-print-directory gap-merge
    step gap-merge-previous $make --no-print-directory gap-merge-previous
    step mutant-cases $make --no-print-directory mutant-cases
    step mutant-cases-bad $make --no-print-directory mutant-cases-bad
    step line-ends $make --no-print-directory line-ends
    step line-ends-previous $make --no-print-directory line-ends-previous
    step short-line-stall $make --no-print-directory short-line-stall
    step delay-keep $make --no-print-directory delay-keep
    step delay-keep-previous $make --no-print-directory delay-keep-previous
    step bench-asserts $make --no-print-directory bench-asserts
    step bench-asserts-previous $make --no-print-directory bench-asserts-previous
    step check-floorplan $make --no-print-directory check-floorplan
    step check-floorplan-routed $make --no-print-directory check-floorplan-routed
    step equivalence-previous $make --no-print-directory equivalence-previous-routed
    step equivalence-previous-bad $make --no-print-directory equivalence-previous-bad
    step gate-cover $make --no-print-directory gate-cover
    for grade in 8.51 7.5; do
        step check-clocks-$grade $make --no-print-directory check-clocks GRADE=$grade
        step check-gray-$grade $make --no-print-directory check-gray GRADE=$grade
        step check-handoff-$grade $make --no-print-directory check-handoff GRADE=$grade
        step report-gates-$grade $make --no-print-directory report-gates GRADE=$grade
    done
    # The hand-off check's wrong cases read the standard grade's tables from check-handoff above.
    step check-handoff-bad $make --no-print-directory check-handoff-bad
    step check-floorplan-bad $make --no-print-directory check-floorplan-bad
    # The clock tables of both grades come from check-clocks above.
    step mtbf $make --no-print-directory mtbf
    grep -h '^figures:\|^SIGNOFF' "$logs/signoff.log" "$logs/signoff-133.log" | tee -a "$summary"
fi

if [ $status -eq 0 ]; then echo "make signoff: PASS" | tee -a "$summary"; else echo "make signoff: FAIL" | tee -a "$summary"; fi
exit $status
