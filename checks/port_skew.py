import argparse
import os

from outcome import CheckError, flag, need, run_check, tool

HERE = os.path.dirname(os.path.abspath(__file__))

# Port budgets count from the mean clock arrival at the port registers, so a register that arrives away
# from it spends budget. The spread is held to the core clock's 30 ps of setup uncertainty.
LIMIT_PS = 30.0
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--exclude", nargs="+", default=["clk", "scan_*", "test_mode"],
                        help="ports that carry no budget: clocks, test and asynchronous resets")
    parser.add_argument("--block-liberty", action="append", default=[],
                        help="Liberty of a hardened block, with {corner} for slow, typical or fast")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH, else placement estimates")
    parser.add_argument("--direct-sinks", type=int, default=50,
                        help="scan flops on a clock port's own net above which the database has no tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("database")
    return parser.parse_args()


def main():
    options = arguments()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    need(options.database)
    need(options.sdc)
    spefs = dict(entry.split("=", 1) for entry in options.spef)

    worst = 0.0
    for name, corner in CORNERS.items():
        liberty = [path.replace("{corner}", name) for path in options.block_liberty]
        for path in liberty + list(spefs.values()):
            need(path)
        environment = dict(os.environ, CHECK_DATABASE=os.path.abspath(options.database), CHECK_CORNER=corner,
                           CHECK_SDC=os.path.abspath(options.sdc), CHECK_CLOCKS=" ".join(options.clocks),
                           CHECK_EXCLUDE=" ".join(options.exclude), CHECK_BLOCK_LIBERTY=" ".join(liberty),
                           CHECK_SPEF=spefs.get(name, ""), CHECK_DIRECT_SINKS=str(options.direct_sinks))
        log = os.path.join(options.work, f"{name}.log")
        tool(["openroad", "-no_init", "-exit", os.path.join(HERE, "port_skew.tcl")], log, 1800,
             environment=environment)
        with open(log) as stream:
            lines = stream.read().splitlines()
        tree = [line for line in lines if line.startswith("NO_TREE")]
        if tree:
            raise CheckError(f"no clock tree in {options.database}: {tree[0][8:]}")
        if "DONE" not in lines:
            raise CheckError(f"the {name} session ended early (log {log})")
        unclocked = [line for line in lines if line.startswith("UNCLOCKED")]
        if unclocked:
            raise CheckError(f"{len(unclocked)} port registers have no single clock, for example {unclocked[0][10:]}")
        arrivals = {}
        for line in lines:
            if line.startswith("ARRIVAL"):
                _, clock, _, late, early = line.split()
                arrivals.setdefault(clock, []).append((float(late), float(early)))
        if not arrivals:
            raise CheckError(f"no port registers were found at the {name} corner (log {log})")
        for line in lines:
            if line.startswith(("PORTS", "PARASITICS")):
                print(f"port_skew/{options.level} {name}: {line.split(' ', 1)[1]}")

        # SPREAD AND INSERTION DELAY
        for clock, values in sorted(arrivals.items()):
            late = [value[0] for value in values]
            mean = sum(late) / len(late)
            deviation = max(abs(value - mean) for value in late)
            worst = max(worst, deviation)
            print(f"port_skew/{options.level} {name} {clock}: {len(late)} port registers, insertion delay "
                  f"{mean:.1f} ps mean ({min(late):.1f} to {max(late):.1f} late, "
                  f"{min(value[1] for value in values):.1f} earliest), spread {max(late) - min(late):.1f} ps, "
                  f"{deviation:.1f} ps from the mean at most")
    return worst <= LIMIT_PS, f"{worst:.1f}"


if __name__ == "__main__":
    run_check(f"port_skew/{flag('--level')}", LIMIT_PS, main)
