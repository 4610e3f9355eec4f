# A-side and B-side inputs of the first added AOI22 or OAI22 swapped, which the proof must find
# expect: the patch differs from the new netlist
for index, (name, master, pins) in enumerate(patch["added"]):
    if master.startswith(("AOI22", "OAI22")):
        nets = dict(pins)
        nets["A1"], nets["B1"] = nets["B1"], nets["A1"]
        patch["added"][index] = (name, master, sorted(nets.items()))
        print(f"case: {name} ({master}) has A1 and B1 swapped")
        break
else:
    raise SystemExit("case: the patch adds no AOI22 or OAI22 cell")
