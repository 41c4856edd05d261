#!/usr/bin/env bash
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

command -v rumur > /dev/null || { echo "FAIL: rumur not installed (apt-get install rumur)"; exit 1; }

# build and run one model; expect is "pass" or the assertion text that must be hit, and a
# fourth argument gives the deadlock check
check() {
  local name=$1
  local source=$2
  local expect=$3
  local deadlock=${4:-stuttering}
  rumur --quiet --threads "$threads" --pack-state off --deadlock-detection "$deadlock" "$source" -o "$out/$name.c"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local rc=0
  timeout 300 "$out/$name" --colour off > "$out/$name.log" 2>&1 || rc=$?
  if [ "$rc" -eq 124 ]; then
    echo "FAIL: $name did not finish in five minutes"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
      grep -A2 'error trace for' "$out/$name.log" || tail -5 "$out/$name.log"
      echo "FAIL: $name"
      return 1
    fi
    echo "PASS: $name, $(grep -m1 'states,' "$out/$name.log" | sed 's/^[[:space:]]*//')"
  else
    if [ "$rc" -eq 0 ] || ! grep -q "$expect" "$out/$name.log"; then
      echo "FAIL: $name was expected to fail with '$expect'"
      return 1
    fi
    echo "PASS: $name fails as expected ($expect)"
  fi
}

# the faulty variants must fail, so that the checks are known to bite
sed 's/^  STALE_GOBACK: false;/  STALE_GOBACK: true;/' "$here/offer.m" > "$out/offer_stale.m"
sed 's/^  PICK_DURING_GOBACK: false;/  PICK_DURING_GOBACK: true;/' "$here/window.m" > "$out/window_early_pick.m"
# two window entries with withdrawals for the other VC, and the same with the pick running in
# the withdrawal cycle
sed -e 's/^  DEPTH: 3;/  DEPTH: 2;/' -e 's/^  WITHDRAW: false;/  WITHDRAW: true;/' "$here/window.m" > "$out/window_withdraw.m"
sed 's/^  PICK_DURING_WITHDRAW: false;/  PICK_DURING_WITHDRAW: true;/' "$out/window_withdraw.m" > "$out/window_withdraw_pick.m"
# two window entries with every non-posted and completion credit held, with and without the
# posted reserve
sed -e 's/^  DEPTH: 3;/  DEPTH: 2;/' -e 's/^  HELD_CREDIT: false;/  HELD_CREDIT: true;/' "$here/window.m" > "$out/window_held.m"
sed 's/^  P_RESERVE: 1;/  P_RESERVE: 0;/' "$out/window_held.m" > "$out/window_held_no_reserve.m"
grep -q 'STALE_GOBACK: true' "$out/offer_stale.m"
grep -q 'PICK_DURING_GOBACK: true' "$out/window_early_pick.m"
grep -q 'WITHDRAW: true' "$out/window_withdraw.m"
grep -q 'PICK_DURING_WITHDRAW: true' "$out/window_withdraw_pick.m"
grep -q 'DEPTH: 2' "$out/window_held.m"
grep -q 'HELD_CREDIT: true' "$out/window_held.m"
grep -q 'P_RESERVE: 0' "$out/window_held_no_reserve.m"

check offer "$here/offer.m" pass
check offer_stale "$out/offer_stale.m" 'grant for an entry that is not offered'
check window_early_pick "$out/window_early_pick.m" 'grant for a cancelled offer'
check window_withdraw_pick "$out/window_withdraw_pick.m" 'TLP passed one that it must not pass'
check window_withdraw "$out/window_withdraw.m" pass
# with credit held for good a full pool only stutters, so only a stuck state is a deadlock
check window_held "$out/window_held.m" pass stuck
check window_held_no_reserve "$out/window_held_no_reserve.m" 'posted requests leave' stuck
check window "$here/window.m" pass
