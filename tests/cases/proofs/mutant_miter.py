"""Proves that a mutant of one module changes none of its outputs.

The module and a copy with the mutation applied are put side by side on the
same inputs, from a start of zeros, and every output is compared in every
cycle. SymbiYosys runs the property with abc pdr, which either finds an
inductive invariant (PASS) or a counterexample (FAIL). Anything else, a time
limit included, is a failure of the check."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise ValueError(f"expected one place for {old!r}, found {count}")
    return text.replace(old, new)


# bit 8 of the reset value of list_write_first_prb inverted (top draw, 29)
def ingress_reset_bit(text):
    return replace_once(text, "      list_write_first_prb <= '0;", "      list_write_first_prb <= 9'h100;")


# bad input: the section list is written in every cycle, not only under list_write
def ingress_unguarded(text):
    return replace_once(text, "    end else if (list_write) begin\n      list_first_prb[list_write_index]",
                        "    end else begin\n      list_first_prb[list_write_index]")


# entry_symbol of the section table kept through rst_n (lane draw, 94)
def ingress_symbol_unreset(text):
    text = replace_once(text, "        entry_symbol[i] <= '0;\n", "")
    text = replace_once(text, "      entry_symbol[alloc_index] <= alloc_data[16:13];\n", "")
    return replace_once(text, "  // table lookup\n",
                        "  always_ff @(posedge clk) begin\n    if (alloc_valid) begin\n"
                        "      entry_symbol[alloc_index] <= alloc_data[16:13];\n    end\n  end\n\n"
                        "  // table lookup\n")


# 'valid5 && odd_now' stuck at 1 in the logic of held_exponent alone (top draw, 93)
def estimator_held_exponent(text):
    text = replace_once(text, "      held_stream <= tag5.stream;\n      held_exponent <= tag5.exponent;\n",
                        "      held_stream <= tag5.stream;\n")
    return replace_once(text, "    if (valid5 && !odd_now) begin\n      even_i <= estimate_i;",
                        "    if (!(valid5 && !tag5.two_ports)) begin\n      held_exponent <= tag5.exponent;\n"
                        "    end\n    if (valid5 && !odd_now) begin\n      even_i <= estimate_i;")


# the datapath clock gate held open, 'pipeline_busy' stuck at 1 (top draw, 27)
def estimator_busy(text):
    return replace_once(text, "  assign pipeline_busy = valid1 ||", "  assign pipeline_busy = 1'b1 || valid1 ||")


# '!ref_ready' inverted in the enable of the datapath clock gate (lane draw, 92)
def estimator_ref_ready(text):
    return replace_once(text, "state != IDLE || !ref_ready || word_req", "state != IDLE || ref_ready || word_req")


MODULES = {
    "lane_ingress": ["rtl/ulc_pkg.sv"],
    "lane_estimator": ["rtl/ulc_pkg.sv", "rtl/clock_gate.sv", "tests/cases/proofs/icg_model.sv",
                       "rtl/lane_squarer.sv", "rtl/lane_divider.sv", "rtl/lane_refgen.sv"],
}

# The estimator's own checks, taken as assumptions on the unchanged copy: it is started only while
# idle, no word returns without a request, and the despreading never overlaps a pending value.
# The benches check them in every run.
PROTOCOL = {"lane_estimator": ["!(start_q && u_a.state != 3'd0)",
                               "!(word_valid_q && u_a.outstanding == 3'd0)",
                               "!(u_a.valid5 && u_a.tag5.two_ports && u_a.odd_now && u_a.held)",
                               "!(u_a.valid5 && !u_a.tag5.two_ports && u_a.held)"]}

# modules with clock gates, whose latches and gated flops need the global clock of multiclock
GATED = {"lane_estimator"}

# Outputs that the next module reads only under a valid bit, compared only while it is set. The
# buffer takes every RE field of the ingress under re_valid alone.
QUALIFIED = {"lane_ingress": ("re_valid", ["re_data", "re_index", "re_prb", "re_stream", "re_new_symbol",
                                          "re_dmrs", "re_key", "re_last"])}

# each case: module, mutation, a spoiling change applied to both copies, and options
CASES = {
    "ingress_reset_bit": ("lane_ingress", ingress_reset_bit, None, set()),
    "ingress_reset_bit_unguarded": ("lane_ingress", ingress_reset_bit, ingress_unguarded, set()),
    "ingress_symbol_unreset": ("lane_ingress", ingress_symbol_unreset, None, {"qualified"}),
    # bad input: the RE fields compared in every cycle, where a lookup after a reset returns the
    # old symbol on re_key
    "ingress_symbol_unreset_unqualified": ("lane_ingress", ingress_symbol_unreset, None, set()),
    "estimator_held_exponent": ("lane_estimator", estimator_held_exponent, None, {"reset"}),
    "estimator_busy": ("lane_estimator", estimator_busy, None, {"reset", "protocol"}),
    "estimator_ref_ready": ("lane_estimator", estimator_ref_ready, None, {"reset", "protocol"}),
    # bad input: the same without the estimator's checks, where a word returns without a request
    "estimator_ref_ready_unconstrained": ("lane_estimator", estimator_ref_ready, None, {"reset"}),
}


def ports(text):
    header = text[text.index("(", text.index("import")):text.index(");")]
    header = re.sub(r"//[^\n]*", "", header)
    found = []
    for match in re.finditer(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header):
        found.append((match.group(1), match.group(2) or "", match.group(3)))
    return found


def miter(module, port_list, reset, protocol, gated, qualified):
    lines = [f"module miter", "  import ulc_pkg::*;", "("]
    inputs = [(width, name) for direction, width, name in port_list if direction == "input"]
    lines.append(",\n".join(f"  input logic {width} {name}" for width, name in inputs))
    lines.append(");")

    # Under the global clock of multiclock a free input could change while clk is low and reach a
    # clock gate's enable between edges. Inputs are taken through registers on clk instead, which
    # still gives them any value in every cycle.
    driven = {}
    for width, name in inputs:
        if gated and name != "clk":
            lines.append(f"  logic {width} {name}_q = '0;")
            lines.append(f"  always_ff @(posedge clk) {name}_q <= {name};")
            driven[name] = f"{name}_q"
        else:
            driven[name] = name
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    for width, name in outputs:
        lines.append(f"  logic {width} {name}_a;")
        lines.append(f"  logic {width} {name}_b;")
    for suffix, top in (("a", module), ("b", module + "_mutant")):
        connections = [f"    .{name} ({driven[name]})" for _, name in inputs]
        connections += [f"    .{name} ({name}_{suffix})" for _, name in outputs]
        lines.append(f"  {top} u_{suffix} (\n" + ",\n".join(connections) + "\n  );")
    terms = []
    for _, name in outputs:
        if qualified and name in qualified[1]:
            terms.append(f"(!{qualified[0]}_a || {name}_a == {name}_b)")
        else:
            terms.append(f"{name}_a == {name}_b")
    compare = " && ".join(terms)
    lines.append(f"  always_comb assert ({compare});")
    if reset:
        lines.append("  logic started = 1'b0;")
        lines.append("  always_ff @(posedge clk) started <= 1'b1;")
        lines.append("  always_comb if (!started) assume (!rst_n);")
    if protocol:
        for condition in protocol:
            lines.append(f"  always_comb if (started && rst_n_q) assume ({condition});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(case, scratch, timeout):
    module, mutate, spoil, options = CASES[case]
    qualified = QUALIFIED[module] if "qualified" in options else None
    protocol = PROTOCOL[module] if "protocol" in options else None
    source = (ROOT / "rtl" / f"{module}.sv").read_text()
    original = spoil(source) if spoil else source
    mutant = mutate(original)
    mutant = replace_once(mutant, f"module {module}\n", f"module {module}_mutant\n")

    work = scratch / case
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / f"{module}.sv").write_text(original)
    (work / f"{module}_mutant.sv").write_text(mutant)
    (work / "miter.sv").write_text(miter(module, ports(source), "reset" in options, protocol, module in GATED,
                                               qualified))

    files = [str(ROOT / name) for name in MODULES[module]]
    files += [str(work / f"{module}.sv"), str(work / f"{module}_mutant.sv"), str(work / "miter.sv")]
    job = "\n".join([
        "[options]",
        "mode prove",
        "multiclock " + ("on" if module in GATED else "off"),
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        "read_slang --top miter --single-unit --compat vcs --ignore-timing -D SYNTHESIS " + " ".join(files),
        "prep -top miter",
        "flatten",
        "memory_map",
        "opt_clean -purge",
        "techmap",
        "opt -fast",
        "setundef -zero",
        "setundef -zero -init",
        "opt_clean -purge",
        "",
    ])
    (work / "miter.sby").write_text(job)

    # sby runs in a session of its own, so that a time limit ends its engines too
    command = ["sby", "-f", "-d", str(work / "job"), str(work / "miter.sby")]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        log, _ = process.communicate(timeout=timeout)
        status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", log)
        verdict = status[-1] if status else "ERROR"
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        log, _ = process.communicate()
        log += f"\ntime limit of {timeout} s reached\n"
        verdict = "TIMEOUT"
    (work / "sby.log").write_text(log)
    return verdict, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=["ingress_reset_bit", "ingress_symbol_unreset"])
    parser.add_argument("--scratch", default="build/proofs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not shutil.which("sby"):
        print("FAIL: sby is not installed")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for case in args.cases:
        if case not in CASES:
            print(f"FAIL {case}: no such case")
            failed += 1
            continue
        verdict, log = run(case, Path(args.scratch).resolve(), args.timeout)
        summary = [line.strip() for line in log.splitlines() if "summary:" in line or "Elapsed" in line]
        print(f"{'PASS' if verdict == 'PASS' else 'FAIL'} {case}: {verdict}")
        if verdict == "TIMEOUT":
            print(f"  no verdict within {args.timeout} s")
        for line in summary[-4:]:
            print(f"  {line}")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
