import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    cells = {}
    wiring = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            continue
        name = text.split()[1]
        if section == "COMPONENTS":
            master = text.split()[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            cells[name] = (master, placed.groups()[1:] if placed else None)
        else:
            routed = text.find("+ ROUTED")
            wiring[name] = text[routed:] if routed >= 0 else ""
    return cells, wiring


# Fill is placed anew, so fill cells are left out of every list.
def main():
    start_path, final_path, out_dir, prefix = sys.argv[1:5]
    start_cells, start_wiring = read_def(start_path)
    final_cells, final_wiring = read_def(final_path)
    start_cells = {n: c for n, c in start_cells.items() if not FILL.match(c[0])}
    final_cells = {n: c for n, c in final_cells.items() if not FILL.match(c[0])}

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = sorted(set(start_cells) & set(final_cells))
    moved = [n for n in common if start_cells[n][1] != final_cells[n][1]]
    resized = [n for n in common if start_cells[n][0] != final_cells[n][0]]
    rerouted = sorted(n for n, w in final_wiring.items() if w and start_wiring.get(n) != w)
    unrouted = sorted(n for n in start_wiring if n not in final_wiring)

    os.makedirs(out_dir, exist_ok=True)
    lists = {
        "cells_added": [f"{n} {final_cells[n][0]}" for n in added],
        "cells_removed": [f"{n} {start_cells[n][0]}" for n in removed],
        "cells_moved": [f"{n} {' '.join(start_cells[n][1])} -> {' '.join(final_cells[n][1])}" for n in moved],
        "cells_resized": [f"{n} {start_cells[n][0]} -> {final_cells[n][0]}" for n in resized],
        "nets_rerouted": rerouted,
    }
    for name, lines in lists.items():
        with open(os.path.join(out_dir, f"{name}.txt"), "w") as out:
            out.writelines(line + "\n" for line in lines)

    named = sum(1 for n in added if n.startswith(prefix))
    summary = [
        f"cells added: {len(added)} ({named} named {prefix}_*, {len(added) - named} registers under their RTL names)",
        f"cells removed: {len(removed)}",
        f"cells moved: {len(moved)}",
        f"cells resized: {len(resized)}",
        f"nets rerouted: {len(rerouted)} (new nets among them: {sum(1 for n in rerouted if n not in start_wiring)})",
        f"nets removed: {len(unrouted)}",
    ]
    with open(os.path.join(out_dir, "summary.txt"), "w") as out:
        out.writelines(line + "\n" for line in summary)
    for line in summary:
        print(f"eco: {line}")
    if moved:
        print(f"eco: unchanged cells moved, first {moved[0]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
