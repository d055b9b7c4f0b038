#!/usr/bin/env python3
# =============================================================================
# context_equivalence.py
# Context unit against an earlier commit's, by k-induction
# =============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
UNIT = "rtl/hpe_context.sv"

DEBUG_PORTS = """  output logic         count_drain_beat,
  output logic [255:0] debug_expect0,
  output logic [255:0] debug_expect1,
  output logic [255:0] debug_outstanding0,
  output logic [255:0] debug_outstanding1,
  output logic [255:0] debug_overflow,
  output logic [7:0]   debug_r0_context,
  output logic         debug_previous_valid,
  output logic [9:0]   debug_previous,
  output logic [9:0]   debug_accepted,
  output logic [11:0]  debug_drain
);"""

DEBUG_ASSIGNS = """
  assign debug_expect0        = expect0;
  assign debug_expect1        = expect1;
  assign debug_outstanding0   = outstanding0;
  assign debug_outstanding1   = outstanding1;
  assign debug_overflow       = overflow;
  assign debug_r0_context     = r0_context;
  assign debug_previous_valid = previous_valid;
  assign debug_previous       = {previous_store, previous_candidate, previous_context};
  assign debug_accepted       = {accepted_valid, accepted_candidate, accepted_context};
  assign debug_drain          = 12'(drain_count);

  logic formal_first = 1'b1;
  always_ff @(posedge clk) formal_first <= 1'b0;
"""

# How each version selects the flags of the context in R0
SELECT_INVARIANTS = {
    "r0_context_flags": "  always_comb if (!formal_first && r0_valid) assert(r0_context_flags == r0_context);\n",
    "r0_select":        "  always_comb if (!formal_first) assert(r0_select == (256'(1) << r0_context));\n",
}

MITER = """
module context_miter (
  input logic       clk,
  input logic       reset,
  input logic       port_reset,
  input logic       rsp_valid,
  input logic       rsp_last,
  input logic [7:0] rsp_context,
  input logic       rsp_candidate,
  input logic [3:0] rsp_pattern,
  input logic       attach_valid,
  input logic [7:0] attach_context,
  input logic       attach_overflow,
  input logic       req_valid,
  input logic       req_ready,
  input logic [7:0] req_context,
  input logic       req_candidate,
  input logic       result_space,
  input logic       overflow_space
);

  localparam int WIDTH = 549 + 5 * 256 + 8 + 1 + 10 + 10 + 12;

  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] current;
  logic [511:0]     rsp_data;

  assign rsp_data = {128{rsp_pattern}};

`define CONTEXT_PORTS(o) \\
    .clk(clk), .reset(reset), .port_reset(port_reset), .rsp_valid(rsp_valid), .rsp_last(rsp_last), \\
    .rsp_context(rsp_context), .rsp_candidate(rsp_candidate), .rsp_data(rsp_data), \\
    .attach_valid(attach_valid), .attach_context(attach_context), .attach_overflow(attach_overflow), \\
    .req_valid(req_valid), .req_ready(req_ready), .req_context(req_context), .req_candidate(req_candidate), \\
    .result_space(result_space), .overflow_space(overflow_space), \\
    .r0_valid(o[0]), .r0_last(o[1]), .r0_data(o[513:2]), .cmd_valid(o[514]), .cmd_write(o[515]), \\
    .cmd_context(o[523:516]), .cmd_beat(o[524]), .start(o[525]), .start_overflow(o[526]), \\
    .start_candidate(o[527]), .start_side(o[536:528]), .release_valid(o[537]), .release_context(o[545:538]), \\
    .accept_enable(o[546]), .count_stray_beat(o[547]), .count_drain_beat(o[548]), \\
    .debug_expect0(o[549 +: 256]), .debug_expect1(o[805 +: 256]), .debug_outstanding0(o[1061 +: 256]), \\
    .debug_outstanding1(o[1317 +: 256]), .debug_overflow(o[1573 +: 256]), .debug_r0_context(o[1829 +: 8]), \\
    .debug_previous_valid(o[1837]), .debug_previous(o[1838 +: 10]), .debug_accepted(o[1848 +: 10]), \\
    .debug_drain(o[1858 +: 12])

  hpe_context_base #(.DRAIN_CYCLES(2)) u_base (`CONTEXT_PORTS(base));
  hpe_context      #(.DRAIN_CYCLES(2)) u_current (`CONTEXT_PORTS(current));

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb if (first) assume(reset && port_reset);

  // The previous-beat registers count only while previous_valid is set
  always_comb if (!first) begin
    assert(base[1837:0] == current[1837:0]);
    assert(base[1869:1848] == current[1869:1848]);
    if (base[1837])
      assert(base[1847:1838] == current[1847:1838]);
  end

endmodule
"""

SBY = """[options]
mode prove
depth 3
multiclock off

[engines]
smtbmc yices

[script]
read_verilog -sv -formal base.sv current.sv miter.sv
prep -top context_miter

[files]
base.sv
current.sv
miter.sv
"""

FAULT_FROM = "|(outstanding1 & r0_select)"
FAULT_TO   = "|(outstanding0 & r0_select)"


def instrument(text, module_name):
    if "  output logic         count_drain_beat\n);" not in text:
        sys.exit("context equivalence: port list of hpe_context not recognised")
    text = text.replace("  output logic         count_drain_beat\n);", DEBUG_PORTS, 1)
    text = re.sub(r"^module hpe_context\b", "module " + module_name, text, count=1, flags=re.M)
    invariants = [line for name, line in SELECT_INVARIANTS.items()
                  if re.search(r"logic\s+(\[[^\]]*\]\s*)?" + name + r"\s*;", text)]
    if len(invariants) != 1:
        sys.exit("context equivalence: the R0 flag select of " + module_name + " is not recognised")
    body_end = text.rindex("endmodule")
    return text[:body_end] + DEBUG_ASSIGNS + invariants[0] + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="commit whose context unit is the reference")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--fault", action="store_true", help="read the wrong outstanding array in the current unit")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    base = subprocess.run(["git", "-C", str(ROOT), "show", args.base + ":" + UNIT],
                          check=True, capture_output=True, text=True).stdout
    current = (ROOT / UNIT).read_text()
    if args.fault:
        if FAULT_FROM not in current:
            sys.exit("context equivalence: fault site not found")
        current = current.replace(FAULT_FROM, FAULT_TO, 1)

    (out / "base.sv").write_text(instrument(base, "hpe_context_base"))
    (out / "current.sv").write_text(instrument(current, "hpe_context"))
    (out / "miter.sv").write_text(MITER)
    (out / "context.sby").write_text(SBY)

    result = subprocess.run(["sby", "-f", "context.sby"], cwd=out, capture_output=True, text=True, timeout=3600)
    (out / "sby.log").write_text(result.stdout + result.stderr)
    done = [line for line in result.stdout.splitlines() if " DONE " in line]
    verdict = done[-1] if done else "no verdict"
    print("context equivalence: " + verdict.strip())
    return 0 if result.returncode == 0 and "DONE (PASS" in verdict else 1


if __name__ == "__main__":
    sys.exit(main())
