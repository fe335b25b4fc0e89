import argparse
import os
import re

from outcome import CheckError, need, run_check, tool

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "esu"
MACROS = ("fakeram_256x128", "fakeram_256x64")
CELLS = ("ICGx1_ASAP7_75t_R",)

# What the run must have done besides staying known, so that a bench that stalls early cannot pass
EXPECTED = {
    "core_cycles": 900,
    "ahb_cycles": 300,
    "write_responses": 2,
    "absorbed": 1,
    "lookup_responses": 3,
    "hits": 2,
    "read_beats": 65,
    "drained": 64,
    "crcs": 1,
    "programs": 1,
    "steps": 5,
}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="SystemVerilog sources, converted to plain Verilog by Yosys")
    parser.add_argument("--converted", help="plain Verilog of the design, in place of --rtl")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


# CONVERSION
# Icarus does not read every construct of the RTL, so Yosys elaborates it and writes plain Verilog.
# The SRAM macros and the kit's clock gate stay instances, to be simulated by their own models.
def convert(options, models):
    converted = os.path.join(options.work, f"{TOP}_rtl.v")
    boxes = " ".join(f"--blackboxed-module {name}" for name in MACROS + CELLS)
    sources = " ".join(need(path) for path in options.rtl + models)
    script = (f"read_slang --single-unit --top {TOP} {boxes} {sources}; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {converted}")
    tool(["yosys", "-q", "-p", script], os.path.join(options.work, "convert.log"), 900)
    return converted


def main():
    options = arguments()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    models = [need(path) for path in options.macro_model] + [os.path.join(HERE, "models", "ICGx1_ASAP7_75t_R.v")]
    if options.converted:
        converted = need(options.converted)
    elif options.rtl:
        converted = convert(options, models)
    else:
        raise CheckError("give --rtl or --converted")

    simulation = os.path.join(options.work, "four_state.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    tool(["iverilog", "-g2012", "-o", simulation, "-s", "four_state_tb", converted, *models,
          os.path.join(HERE, "four_state_tb.sv")], os.path.join(options.work, "iverilog.log"), 600)
    log = os.path.join(options.work, "simulation.log")
    tool(["vvp", "-n", simulation], log, options.timeout)

    with open(log) as stream:
        text = stream.read()
    for line in text.splitlines():
        if line.startswith(("UNKNOWN", "FOUR_STATE")):
            print(line)
    summary = re.search(r"^FOUR_STATE (core_cycles=.*)$", text, re.MULTILINE)
    if not summary:
        raise CheckError(f"the simulation ended without its summary (log {log})")
    figures = dict(re.findall(r"(\w+)=(\w+)", summary.group(1)))
    unknowns = int(figures["unknowns"])
    short = [f"{name} {figures.get(name)} < {least}" for name, least in EXPECTED.items()
             if int(figures.get(name, -1)) < least]
    if figures.get("id") != "45535501" or figures.get("ahb_errors") != "0":
        short.append(f"ID read as {figures.get('id')} with {figures.get('ahb_errors')} ERROR responses")
    if short and unknowns == 0:
        raise CheckError("the run did not complete its transfers: " + "; ".join(short))
    if short:
        print("four_state_reset/esu: the run did not complete its transfers: " + "; ".join(short))
    return unknowns == 0, unknowns


if __name__ == "__main__":
    run_check("four_state_reset/esu", 0, main)
