#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ICG_MODEL = "checks/models/ICGx1_ASAP7_75t_R.v"

# PROOFS
# Each mutant is rebuilt here as a copy of its module with one edit, named MODULE_mutant, so that the
# design and the mutant stand side by side in one harness. The edit must match the RTL exactly once; a
# stuck register output that several lines read is given as lists of edits.
# Bit 2 of entry 10's age reads 1 wherever the age is read
QUEUE_AGE_EDIT = (
    "rtl/top/esu_command_queue.sv", "esu_command_queue",
    ["  logic [DEPTH-1:0][2:0] entry_age;\n",
     "entry_valid[head] && entry_age[head] >= 3'(MIN_AGE)",
     "if (entry_valid[i] && entry_age[i] != 3'd7) begin\n          entry_age[i] <= entry_age[i] + 3'd1;"],
    ["  logic [DEPTH-1:0][2:0] entry_age;\n  logic [DEPTH-1:0][2:0] age_seen;\n\n"
     "  always_comb begin\n    age_seen = entry_age;\n    age_seen[10][2] = 1'b1;\n  end\n",
     "entry_valid[head] && age_seen[head] >= 3'(MIN_AGE)",
     "if (entry_valid[i] && age_seen[i] != 3'd7) begin\n          entry_age[i] <= age_seen[i] + 3'd1;"])

KILL_RECORD_EDIT = ("rtl/top/esu_decision.sv", "esu_decision",
                    "      kill_delivered_next = 1'b0;", "      kill_delivered_next = 1'b1;")

# A page that opens a stripe clears a pending flush
FLUSH_JOIN_EDIT = ("rtl/top/esu_stripe_alloc.sv", "esu_stripe_alloc",
                   "            alloc_count <= alloc_count + 7'd1;\n            state <= ALLOC_JOIN;",
                   "            alloc_count <= alloc_count + 7'd1;\n            flush_pending <= 1'b0;\n"
                   "            state <= ALLOC_JOIN;")

PROOFS = [
    {
        "name": "quiet_count",
        "mutant": 8,
        "top": "esu",
        "harness": "quiet_count.sv",
        "rtl": "all",
        "cut": ["ev_port_valid", "lk_port_valid", "done_valid"],
        "expect": "PASS",
    },
    {
        "name": "lookup_hit_reset",
        "mutant": 13,
        "top": "lookup_hit_reset",
        "harness": "lookup_hit_reset.sv",
        "engine": "smtbmc z3",
        "depth": 12,
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/top/esu_lookup.sv"],
        "edit": ("rtl/top/esu_lookup.sv", "esu_lookup",
                 "    if (!rst_n) begin\n      lku_match_q <= '0;",
                 "    if (!rst_n) begin\n      lku_match_q <= 32'h01000000;"),
        "expect": "PASS",
    },
    {
        "name": "reset_release",
        "mutant": 22,
        "top": "reset_release",
        "harness": "reset_release.sv",
        "rtl": ["rtl/common/esu_reset_sync.sv"],
        "edit": ("rtl/common/esu_reset_sync.sv", "esu_reset_sync",
                 "      stage2 <= stage1;", "      stage2 <= 1'b1;"),
        "expect": "PASS",
    },
    {
        "name": "reset_release_mutant",
        "mutant": 22,
        "top": "reset_release",
        "harness": "reset_release.sv",
        "rtl": ["rtl/common/esu_reset_sync.sv"],
        "edit": ("rtl/common/esu_reset_sync.sv", "esu_reset_sync",
                 "      stage2 <= stage1;", "      stage2 <= 1'b1;"),
        "defines": ["CHECK_MUTANT"],
        "expect": "FAIL",
    },
    {
        "name": "drain_valid_reset",
        "mutant": 102,
        "top": "drain_valid_reset",
        "harness": "drain_valid_reset.sv",
        "engine": "smtbmc z3",
        "depth": 4,
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/slice/esu_slice_crc.sv",
                "rtl/slice/esu_slice_drain.sv"],
        "edit": ("rtl/slice/esu_slice_drain.sv", "esu_slice_drain",
                 "    if (!rst_n) begin\n      drn_valid <= 1'b0;\n      drn_beat <= '0;\n      drn_last <= 1'b0;\n"
                 "      drn_crc <= '0;\n    end else begin\n      drn_valid <= pop;\n",
                 "    drn_valid <= pop;\n    if (!rst_n) begin\n      drn_beat <= '0;\n      drn_last <= 1'b0;\n"
                 "      drn_crc <= '0;\n    end else begin\n"),
        "expect": "PASS",
    },
    {
        "name": "dir_engine_address",
        "mutant": 106,
        "top": "dir_engine_address",
        "harness": "dir_engine_address.sv",
        "rtl": ["rtl/common/esu_bist_march.sv"],
        "edit": ("rtl/common/esu_bist_march.sv", "esu_bist_march",
                 "    if (!rst_n) begin\n      running <= 1'b0;\n      element <= '0;\n      address <= '0;",
                 "    if (!rst_n) begin\n      running <= 1'b0;\n      element <= '0;\n      address <= 8'h40;"),
        "expect": "PASS",
    },
    {
        "name": "command_queue_age",
        "mutant": 90,
        "top": "command_queue_age",
        "harness": "command_queue_age.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/top/esu_command_queue.sv"],
        "edit": QUEUE_AGE_EDIT,
        "expect": "PASS",
    },
    {
        "name": "command_queue_age_mutant",
        "mode": "bmc",
        "engine": "abc bmc3",
        "depth": 80,
        "mutant": 90,
        "top": "command_queue_age",
        "harness": "command_queue_age.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/top/esu_command_queue.sv"],
        "edit": QUEUE_AGE_EDIT,
        "defines": ["CHECK_MUTANT"],
        "expect": "FAIL",
    },
    {
        "name": "kill_record",
        "mutant": 91,
        "top": "kill_record",
        "harness": "kill_record.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/top/esu_decision.sv"],
        "edit": KILL_RECORD_EDIT,
        "expect": "PASS",
    },
    {
        "name": "kill_record_mutant",
        "mode": "bmc",
        "engine": "abc bmc3",
        "depth": 50,
        "mutant": 91,
        "top": "kill_record",
        "harness": "kill_record.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/top/esu_decision.sv"],
        "edit": KILL_RECORD_EDIT,
        "defines": ["CHECK_MUTANT"],
        "expect": "FAIL",
    },
    {
        "name": "flush_join",
        "mutant": 17,
        "top": "flush_join",
        "harness": "flush_join.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/top/esu_stripe_alloc.sv"],
        "edit": FLUSH_JOIN_EDIT,
        "expect": "PASS",
    },
    {
        "name": "flush_join_mutant",
        "mode": "bmc",
        "engine": "abc bmc3",
        "depth": 40,
        "mutant": 17,
        "top": "flush_join",
        "harness": "flush_join.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/top/esu_stripe_alloc.sv"],
        "edit": FLUSH_JOIN_EDIT,
        "defines": ["CHECK_MUTANT"],
        "expect": "FAIL",
    },
    {
        "name": "write_gate_enable",
        "level": "esu_slice",
        "mutant": 10,
        "top": "write_gate_enable",
        "harness": "write_gate_enable.sv",
        "engine": "smtbmc z3",
        "depth": 6,
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/slice/esu_slice_write_group.sv"],
        "edit": ("rtl/slice/esu_slice_write_group.sv", "esu_slice_write_group",
                 "    .enable(merge_complete || merge_combine),", "    .enable(1'b1),"),
        "expect": "PASS",
    },
    {
        "name": "read_claim_spacing",
        "level": "esu_slice",
        "mutant": 10,
        "top": "read_claim_spacing",
        "harness": "read_claim_spacing.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/top/esu_lookup.sv",
                "rtl/slice/esu_slice_read_queue.sv"],
        "expect": "PASS",
    },
    {
        "name": "read_claim_spacing_free_go",
        "level": "esu_slice",
        "mutant": 10,
        "top": "read_claim_spacing",
        "harness": "read_claim_spacing.sv",
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/top/esu_lookup.sv",
                "rtl/slice/esu_slice_read_queue.sv"],
        "defines": ["FREE_GO"],
        "expect": "FAIL",
    },
    {
        "name": "write_gate_enable_stuck_low",
        "level": "esu_slice",
        "mutant": 10,
        "top": "write_gate_enable",
        "harness": "write_gate_enable.sv",
        "mode": "bmc",
        "engine": "abc bmc3",
        "depth": 12,
        "rtl": ["rtl/esu_pkg.sv", "rtl/common/esu_clock_gate.sv", "rtl/slice/esu_slice_write_group.sv"],
        "edit": ("rtl/slice/esu_slice_write_group.sv", "esu_slice_write_group",
                 "    .enable(merge_complete || merge_combine),", "    .enable(1'b0),"),
        "expect": "FAIL",
    },
]


def design_files():
    with open(os.path.join(ROOT, "design.json")) as design:
        return json.load(design)["files"]


def write_mutant(edit, work):
    path, module, old, new = edit
    text = open(os.path.join(ROOT, path)).read()
    pairs = zip(old, new) if isinstance(old, list) else [(old, new)]
    for before, after in pairs:
        if text.count(before) != 1:
            raise RuntimeError(f"the edit for {module} matches {text.count(before)} times in {path}")
        text = text.replace(before, after)
    text, renamed = re.subn(rf"\bmodule {module}\b", f"module {module}_mutant", text)
    if renamed != 1:
        raise RuntimeError(f"module {module} not found in {path}")
    target = os.path.join(work, f"{module}_mutant.sv")
    with open(target, "w") as out:
        out.write(text)
    return target


def write_sby(proof, work, timeout):
    rtl = design_files() if proof["rtl"] == "all" else proof["rtl"]
    files = [os.path.join(ROOT, path) for path in rtl] + [os.path.join(ROOT, ICG_MODEL)]
    if proof["rtl"] == "all":
        files.append(os.path.join(HERE, "sram_stubs.sv"))
    if "edit" in proof:
        files.append(write_mutant(proof["edit"], work))
    files.append(os.path.join(HERE, proof["harness"]))
    defines = " ".join(f"-D {name}" for name in proof.get("defines", []))
    script = [f"read_slang {defines} {' '.join(os.path.basename(f) for f in files)} --top {proof['top']}",
              f"prep -top {proof['top']}"]

    # SRAM wrapper assertions
    # The BIST select's gap is checked in every bench run. Left in a proof over the whole design, its
    # 76 assertions become outputs that abc pdr must also prove, and the proof stalls on them.
    if proof["rtl"] == "all":
        script.append("chformal -remove c:*.select_before_access c:*.select_after_access")
    script.append("flatten")
    if "cut" in proof:
        script.append("cutpoint " + " ".join(f"w:{name}" for name in proof["cut"]))

    # Both copies start from zeros, so the logic that the edit does not reach merges into one
    script += ["opt_clean", "memory_map", "opt_clean", "setundef -undriven -anyseq", "setundef -zero -init", "simplemap",
               "opt -fast -purge", "opt_clean"]
    options = [f"mode {proof.get('mode', 'prove')}", "multiclock on", f"timeout {timeout}"]
    if "depth" in proof:
        options.append(f"depth {proof['depth']}")
    lines = ["[options]"] + options + ["", "[engines]", proof.get("engine", "abc pdr"), "", "[script]"] + script \
        + ["", "[files]"] + files
    sby = os.path.join(work, f"{proof['name']}.sby")
    with open(sby, "w") as out:
        out.write("\n".join(lines) + "\n")
    return sby


def run(proof, out_dir, timeout):
    work = os.path.join(out_dir, proof["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()
    try:
        sby = write_sby(proof, work, timeout)
        result = subprocess.run(["sby", "-f", sby], cwd=work, capture_output=True, text=True,
                                timeout=timeout + 120)
        with open(os.path.join(work, "sby.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        found = re.findall(r"DONE \((\w+)", result.stdout)
        status = found[-1] if found else "ERROR"
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        status = f"ERROR ({error})"
    seconds = time.time() - start
    verdict = "PASS" if status == proof["expect"] else "FAIL"
    print(f"{verdict} {proof['name']} ({proof.get('level', 'esu')} mutant {proof['mutant']}): SBY {status}, "
          f"expected {proof['expect']}, "
          f"{seconds:.1f} s", flush=True)
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            print(f"formal: {tool} not found")
            return 1
    chosen = [p for p in PROOFS if not options.names or p["name"] in options.names]
    if not chosen:
        print("formal: no proof chosen")
        return 1
    passed = sum(run(proof, os.path.abspath(options.out), options.timeout) for proof in chosen)
    print(f"formal: {passed} passed, {len(chosen) - passed} failed")
    return 0 if passed == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
