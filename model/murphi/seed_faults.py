"""Seeded faults for the Murphi models, each of which must be reported."""

import argparse
import pathlib
import subprocess
import sys

FAULTS = [
    # message model
    ("ack_before_delivery", "atu_messages",
     "if inval[i].scanned & forall s: source_t do inval[i].before[s] = 0 end then",
     "if inval[i].scanned then",
     "good response carries a translation removed by an acknowledged invalidation"),
    ("queued_walk_request_unmarked", "atu_messages",
     "        if bank[b].walk[l].state != WALK_NONE then\n"
     "          bank[b].walk[l].walker_marked := true;",
     "        if bank[b].walk[l].state = WALK_DONE | bank[b].walk[l].state = WALK_FAILED then\n"
     "          bank[b].walk[l].walker_marked := true;",
     "fence from a walk whose requests were already answered"),
    ("full_table_without_hold", "atu_messages",
     "  return exists i: inval_t do inval[i].busy & inval[i].mode = INVAL_FULL & !inval[i].scanned end;",
     "  return false;",
     "good response carries a translation removed by an acknowledged invalidation"),
    ("invalidation_shares_walk_fence", "atu_messages",
     "fence[f].held & fence[f].kind = kind & inside(r",
     "fence[f].held & inside(r",
     "good response carries a translation removed by an acknowledged invalidation"),
    ("marked_walk_fills", "atu_messages",
     "    if bank[b].walk[l].marked then\n      cover \"marked walk returns\" true;",
     "    if false then",
     "aborted request on an unmarked walk"),
    ("slot_taken_twice", "atu_messages",
     "    bank[b].slot[s].state = SLOT_FREE &\n",
     "",
     "order entry still in use|completion into a slot|invariant"),
    ("stored_response_not_renumbered", "atu_messages",
     "        bank[b].slot[s].response.seq := bank[b].slot[s].response.seq - 1;",
     "        bank[b].slot[s].response.seq := bank[b].slot[s].response.seq;",
     "response out of order"),
    # bank pipeline
    ("full_hold_one_cycle_late", "atu_bank_pipeline",
     "  hold := hold | full_hold();",
     "",
     "good response carries a translation removed by an invalidation"),
    ("fill_without_input_hold", "atu_bank_pipeline",
     "  hold := fill.state = ENGINE_HOLD | fill.state = ENGINE_READ |\n          scan.state",
     "  hold := scan.state",
     "two accesses to the tag and data SRAMs in one cycle"),
    ("scan_without_input_hold", "atu_bank_pipeline",
     "          scan.state = ENGINE_HOLD | scan.state = ENGINE_READ |\n",
     "",
     "two accesses to the tag and data SRAMs in one cycle"),
    ("range_gates_tag_write_only", "atu_bank_pipeline",
     "      cover \"fill blocked in its write cycle\" event != EVENT_NONE;\n"
     "      walk[fill.walk].state := WALK_ENDED;",
     "      walk[fill.walk].state := WALK_ENDED;\n"
     "      data[input.victim].page := entry[fill.walk].page;\n"
     "      data[input.victim].version := walk[fill.walk].version;",
     "valid way without its translation"),
    ("range_skips_cycles_4_and_5", "atu_bank_pipeline",
     "  abort_lookup(stage4, r);\n  abort_lookup(stage5, r);\n",
     "",
     "good response carries a translation removed by an invalidation|walk fence inside a held walk fence"),
    ("no_entry_reservation", "atu_bank_pipeline",
     "          used_entries() + reserved >= MISS_DEPTH;",
     "          used_entries() >= MISS_DEPTH;",
     "miss without a reserved entry"),
    ("no_walk_result_compare", "atu_bank_pipeline",
     "          elsif walk[l].state = WALK_RETURNED | walk[l].state = WALK_FILLED then",
     "          elsif false then",
     "two unmarked walks for one page"),
    ("no_two_cycle_hold", "atu_bank_pipeline_port",
     "          answer_wait = 2 | pull_wait = 2 |\n",
     "",
     "pulls starved|miss-queue answers starved"),
    # walker request stage
    ("no_take_cycle_compare", "atu_walker_stage",
     "offer_hit[take.bank] | covers(r, offer[take.bank].page);",
     "offer_hit[take.bank];",
     "walk marked otherwise than its bank entry"),
    ("offer_mark_kept_after_take", "atu_walker_stage",
     "offer[b].valid & !(take.valid & take.bank = b) & (offer[b].marked | offer_hit[b]);",
     "offer[b].valid & (offer[b].marked | offer_hit[b]);",
     "walk marked otherwise than its bank entry"),
    ("range_copy_not_behind", "atu_walker_stage",
     "      offer_hit[b] := covers(offer_range, offer[b].page);",
     "      offer_hit[b] := covers(r, offer[b].page);",
     "walk marked otherwise than its bank entry"),
    ("take_stage_not_reserved", "atu_walker_stage",
     " | (take.valid & take.slot = s);\nend;",
     ";\nend;",
     "take into a busy slot|slot held by two stages|busy slot held by a stage"),
    ("withdrawal_without_low_cycle", "atu_walker_stage",
     "        next_bank[b].valid := false;\n        undefine next_bank[b].page;\n        next_bank[b].marked := false;\n      end;",
     "        next_bank[b].page := 1 - bank[b].page;\n        next_bank[b].marked := false;\n      end;",
     "walk marked otherwise than its bank entry"),
]


def run_fault(build, name, model, old, new, expected, threads, time_limit):
    text = (build / f"{model}.m").read_text()
    if text.count(old) != 1:
        return f"fault text found {text.count(old)} times in {model}"
    work = build / "faults"
    work.mkdir(parents=True, exist_ok=True)
    source = work / f"{name}.m"
    source.write_text(text.replace(old, new))
    program = work / f"{name}.verifier"
    subprocess.run(["rumur", "--threads", str(threads), "--pack-state", "off",
                    "--output", str(source.with_suffix(".c")), str(source)],
                   check=True, capture_output=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(program),
                    str(source.with_suffix(".c")), "-lpthread"], check=True)
    try:
        run = subprocess.run([str(program)], capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        return "no error before the time limit"
    (work / f"{name}.log").write_text(run.stdout + run.stderr)
    if run.returncode == 0:
        return "no error found"
    lines = [line.strip() for line in run.stdout.splitlines()]
    reports = [line for line in lines if line.startswith(("Assertion failed", "invariant"))]
    if not reports or not any(part in reports[0] for part in expected.split("|")):
        return "unexpected report: " + (reports[0] if reports else "none")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("names", nargs="*", help="run only these faults")
    args = parser.parse_args()

    faults = [fault for fault in FAULTS if not args.names or fault[0] in args.names]
    failed = 0
    for name, model, old, new, expected in faults:
        problem = run_fault(args.build, name, model, old, new, expected, args.threads, args.time_limit)
        if problem:
            failed += 1
            print(f"{name}: FAIL ({problem})", flush=True)
        else:
            print(f"{name}: caught", flush=True)
    print(f"{len(faults) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
