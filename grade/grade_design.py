import argparse
import json

parser = argparse.ArgumentParser(description="design file of a clock grade, from that of the patched 1.1 sources")
parser.add_argument("source", help="design file of the patched 1.1 sources")
parser.add_argument("--from-dir", required=True, help="folder of the patched 1.1 sources")
parser.add_argument("--to-dir", required=True, help="folder of the grade's copy")
parser.add_argument("--define", required=True, help="the grade's define")
parser.add_argument("--core-period", type=float, required=True, help="core_clk period in ns")
parser.add_argument("--settings", required=True, help="the grade's flow settings")
parser.add_argument("--sdc", nargs="+", required=True, help="the grade's constraints")
args = parser.parse_args()

design = json.load(open(args.source))


def moved(path):
    if not path.startswith(args.from_dir + "/"):
        raise SystemExit(f"{path} is not in {args.from_dir}")
    return args.to_dir + path[len(args.from_dir):]


# SOURCES
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"] or []]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key] or []]

# GRADE SETTING
# The RTL and the bench read the same define, so the model and the bench follow the grade of the RTL.
design["defines"] = [args.define]
bench["defines"] = [args.define]

# CLOCKS
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    raise SystemExit("core_clk must be the first clock, since the bench takes its period from there")
core[0]["period_ns"] = args.core_period
core[0]["target_ns"] = args.core_period

# FLOW
design["flow"] = {"config": args.settings, "sdc": args.sdc}

print(json.dumps(design, indent=2))
