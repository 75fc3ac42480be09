#!/usr/bin/env python3
# Seven-layer GDS layer map

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology")
    parser.add_argument("--remove", nargs="+", required=True, help="layers that the stack leaves out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the kit's LEF/DEF layer map
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    entries = [line.strip() for line in options.lefdef_config.layer_map.to_string().splitlines() if line.strip()]
    if not entries:
        raise SystemExit(f"layer_map: {args.lyt} has no LEF/DEF layer map")

    # Drop the removed layers with their pins and labels
    kept = []
    removed = []
    for entry in entries:
        name = entry.split(":")[0].strip().strip("'").split(".")[0]
        (removed if name in args.remove else kept).append(entry)
    missing = [name for name in args.remove if not any(entry.startswith(name) for entry in removed)]
    print(f"layer_map: removed {len(removed)} entries: {', '.join(removed)}")
    if missing:
        print(f"layer_map: the kit's map has no entry for {', '.join(missing)}")

    # Write the map in KLayout's text form, which the stream reads back
    db.LayerMap.from_string("\n".join(kept))
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"layer_map: wrote {len(kept)} entries to {args.out}")


if __name__ == "__main__":
    main()
