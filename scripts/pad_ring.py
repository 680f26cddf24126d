"""Pad cells and bond pads of the final layout, read from its DEF and the cells' LEF."""


# Raised rather than printed, so that each script reports it under its own name.
class PadRingError(Exception):
    pass


# size and bond pin of each pad cell: the pin shape on TopMetal2 at the cell's outer edge (y = 0)
def read_lef(path):
    cells = {}
    macro = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "bond": None}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT" and layer == "TopMetal2":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if y0 == 0.0 and cells[macro]["bond"] is None:
                    cells[macro]["bond"] = (pin, (x0 + x1) / 2, (y0 + y1) / 2)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


# Pad cells are the components whose master matches pad_master. Besides them and the bond pads,
# the rows, the ports and the placement blockages (the notch) are kept.
def read_def(path, pad_master, bond_master):
    die = units = None
    rows = []
    pads = {}
    bonds = {}
    bond_nets = {}
    ports = {}
    port_pads = {}
    notches = []
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = float(words[6]), float(words[7])
                elif words[0] == "ROW":
                    rows.append((float(words[3]), float(words[4]), int(words[7]) * float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and len(statement) > 2 and (pad_master.match(statement[2])
                                                                  or statement[2] == bond_master):
                place = statement.index("(")
                component = {
                    "master": statement[2],
                    "status": statement[place - 1],
                    "x": float(statement[place + 1]),
                    "y": float(statement[place + 2]),
                    "orient": statement[place + 4],
                }
                (bonds if statement[2] == bond_master else pads)[statement[1]] = component
            elif section == "PINS":
                ports[statement[1]] = statement[statement.index("DIRECTION") + 1]
            elif section == "BLOCKAGES" and statement[1] == "PLACEMENT":
                place = statement.index("RECT")
                notches.append(tuple(float(statement[place + offset]) for offset in (2, 3, 6, 7)))
            elif section in ("NETS", "SPECIALNETS"):
                for index, word in enumerate(statement[:-2]):
                    if word != "(" or statement[index + 2] != "pad":
                        continue
                    if statement[index + 1] in bonds:
                        bond_nets[statement[index + 1]] = statement[1]
                    elif statement[index + 1] in pads and statement[1] in ports:
                        port_pads[statement[index + 1]] = statement[1]
            statement = []
    if die is None or units is None:
        raise PadRingError(f"{path}: no DIEAREA or UNITS")
    return die[0] / units, units, rows, pads, bonds, bond_nets, ports, port_pads, notches
