#!/bin/sh
# A sign-off DRC draw stopped once its windows are cut: $1 configuration, $2 seed (or default),
# $3 folder. The deck's session starts only after the last window is written, so its start is
# the sign that the draw's windows are complete.
config=$1
seed=$2
out=$3/seed$seed
rm -rf "$out"
mkdir -p "$out"
if [ "$seed" = default ]; then
    choice=""
else
    choice="--seed $seed"
fi
setsid signoff run "$config" --only drc $choice --out "$out" -j 1 > "$out.log" 2>&1 &
run=$!
waited=0
while ! pgrep -f "$out/drc/deck.drc" > /dev/null; do
    if ! kill -0 $run 2> /dev/null; then
        echo "drc-probe: the draw of seed $seed ended before its deck started"
        tail -5 "$out.log"
        exit 1
    fi
    if [ $waited -ge 900 ]; then
        kill -- -$run 2> /dev/null
        echo "drc-probe: the draw of seed $seed cut no deck's input in 15 minutes"
        exit 1
    fi
    sleep 2
    waited=$((waited + 2))
done
kill -- -$run 2> /dev/null
pkill -f "$out/drc/deck.drc"
wait $run 2> /dev/null
echo "drc-probe: seed $seed cut $(ls "$out"/drc/window*.gds | wc -l) windows"
