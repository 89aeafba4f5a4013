#!/bin/sh
# usage: mutants.sh DIR
set -u

dir=$1
mkdir -p "$dir"
failures=0

# mutant NAME MODEL "CONSTANT:VALUE ..." PERL-SUBSTITUTION
mutant() {
  name=$1
  source=model/tmb_$2.m
  target=$dir/$name.m
  cp "$source" "$target"
  for setting in $3; do
    sed -i "s/^  ${setting%%:*}: [^;]*;/  ${setting%%:*}: ${setting#*:};/" "$target"
  done
  perl -0pi -e "$4" "$target"
  if cmp -s "$source" "$target"; then
    echo "$name: substitution did not apply"
    failures=$((failures + 1))
    return
  fi
  rumur --threads 4 --deadlock-detection off --colour off --counterexample-trace off \
    --output "$dir/$name.c" "$target" > "$dir/$name.gen" 2>&1 &&
    cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread
  timeout 300 "$dir/$name" > "$dir/$name.log" 2>&1
  rc=$?
  # a missed cover alone does not count
  caught=$(awk '/error trace for the error:/ { trace = 1; next }
                trace && NF { print; exit }
                /liveness property .* violated/ { print; exit }' "$dir/$name.log" |
           sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')
  if [ $rc -ne 0 ] && [ $rc -ne 124 ] && [ -n "$caught" ]; then
    echo "$name: caught: $caught"
  else
    echo "$name: NOT CAUGHT (exit $rc)"
    failures=$((failures + 1))
  fi
}

# MESSAGE MODEL
small="ENTRY_COUNT:1 RESETS:false FAULTS:false PROGRESS:false"
resets="ENTRY_COUNT:1 FAULTS:false PROGRESS:false"
progress="ENTRY_COUNT:1 SLOT_COUNT:1 FAULTS:false"

# At one entry no lookup can join an entry left pending, so this one needs two
mutant invalidation-leaves-entry-pending messages "RESETS:false FAULTS:false PROGRESS:false" \
  's/(if rx\[0\]\.pages\[entry\[e\]\.key\.page\] then\n\s*)entry\[e\]\.state := ENTRY_STALE;/$1entry[e].state := ENTRY_PENDING;/'

mutant timeout-frees-entry messages "$small" \
  's/(broadcast\(message\);\n\s*)entry\[e\]\.state := ENTRY_STALE;/$1entry[e].state := ENTRY_FREE;/'

mutant invalidation-skips-translated messages "$small" \
  's/\(slot\.state = WAITING \| slot\.state = TRANSLATED\) & covers/slot.state = WAITING & covers/'

mutant inv-done-before-sending-ends messages "$small" \
  's/& bank\[b\]\.inv_active\n\s*& \(forall s: Slot do !bank\[b\]\.slot\[s\]\.held end\)/& bank[b].inv_active/'

mutant inv-clear-before-buffer-drains messages "$small" \
  's/core_phase = RUNNING & top_marked\n\s*& \(forall b: Bank do forall k: BufferIndex do [^\n]*\n/core_phase = RUNNING & top_marked\n/'

mutant pick-ignores-age messages "$small" \
  's/\n\s*& \(forall t: Slot do !bank\[b\]\.older\[s\]\[t\] end\)//'

mutant rx-taken-before-reset-invalidation messages "$resets" \
  's/xm_room\(\)\n\s*& !inv_all_pending/xm_room()/'

mutant core-reset-forgets-old-tags messages "$resets" \
  's/entry\[e\]\.state := ENTRY_STALE;\n(\s*end;\n\s*pcie_mask\[e\] := false;)/entry[e].state := ENTRY_FREE;\n$1/'

mutant core-reset-drops-invalidations messages "$progress" \
  's/while record_count > 0 do\n\s*host_inv_complete\(record_itag\[0\]\);/while record_count > 0 do/'

mutant completion-keeps-sharing messages "$small" \
  's/(if slot\.entry = message\.entry then\n\s*)undefine slot\.entry;\n\s*slot\.state := LOOKUP_PENDING;\n(\s*)lost := true;/$1$2lost := true;/'

# PIPELINE MODEL
mutant completion-before-join pipeline "PROGRESS:false" \
  's/(if !isundefined\(message\.kind\) then\n)(\s*)n\.xm\[n\.xm_count\] := message;/$1$2if take_lookup & message.kind = XM_COMPLETE then\n$2  n.xm[n.xm_count] := n.xm[n.xm_count - 1];\n$2  n.xm[n.xm_count - 1] := message;\n$2else\n$2  n.xm[n.xm_count] := message;\n$2end;/'

mutant invalidation-before-join pipeline "PROGRESS:false" \
  's/(if !isundefined\(message\.kind\) then\n)(\s*)n\.xm\[n\.xm_count\] := message;/$1$2if take_lookup & message.kind = XM_INVALIDATE then\n$2  n.xm[n.xm_count] := n.xm[n.xm_count - 1];\n$2  n.xm[n.xm_count - 1] := message;\n$2else\n$2  n.xm[n.xm_count] := message;\n$2end;/'

mutant pick-cycle-not-held pipeline "PROGRESS:false" \
  's/n\.slot\[b\]\[s\]\.held := true;\n(\s*cover "invalidation applied in the pick cycle")/$1/'

mutant ready-ignores-lookups-taken pipeline "PROGRESS:false" \
  's/free_entries\(n\) > n\.lk_count/free_entries(n) > 0/'

mutant invalidation-ignores-busy pipeline "PROGRESS:false" \
  's/\n\s*& \(m\.rx\[0\]\.kind != RX_INVALIDATE \| !m\.inv_busy\)//'

share="BANK_COUNT:1 SLOT_COUNT:2 PROGRESS:false"

mutant share-during-invalidation pipeline "$share" \
  's/ & !applying_invalidation\(b\) then/ then/'

mutant fill-ignores-message pipeline "$share" \
  's/if n\.slot\[b\]\[event\.slot\]\.state = FILLING then/if m.slot[b][event.slot].state = FILLING then/'

if [ $failures -ne 0 ]; then
  echo "$failures mutants not caught"
  exit 1
fi
echo "every mutant caught"
