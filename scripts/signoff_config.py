# Facts of the sign-off configuration that make views reads
import sys
import tomllib

with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)

if sys.argv[2] == "modes":
    for mode in config["mode"]:
        if len(mode["sdc"]) != 1:
            sys.exit(f"mode {mode['name']} has {len(mode['sdc'])} SDC files; the views take one")
    print(" ".join(f"{mode['name']}:{mode['sdc'][0]}" for mode in config["mode"]))
elif sys.argv[2] == "supply":
    print(" ".join(f"{net} {layer} {x} {y}" for net, points in config["power"]["sources"].items() for layer, x, y in points))
else:
    sys.exit(f"unknown question {sys.argv[2]}")
