import re

# The floor plan puts an obstruction over the northeast square on every routing layer. The fill and the
# square check both take the square from those obstructions in the final DEF.
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RECT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def square_from_def(def_file):
    """Returns the square and the die, as boxes in microns; raises ValueError when the DEF does not fix them."""
    with open(def_file) as file:
        def_text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    die_area = re.search(r"DIEAREA\s*" + RECT, def_text)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.M | re.S)
    if units is None or die_area is None or blockages is None:
        raise ValueError(f"{def_file} lacks its units, die area or BLOCKAGES, so the northeast square is unknown")
    units = int(units.group(1))
    die_box = [int(value) for value in die_area.groups()]

    corner_boxes = {}
    for statement in blockages.group(1).split(";"):
        layer = re.match(r"\s*-\s+LAYER\s+(\S+)", statement)
        if layer is None or layer.group(1) not in ROUTING_LAYERS:
            continue
        for rect in re.findall(r"RECT\s*" + RECT, statement):
            x1, y1, x2, y2 = (int(value) for value in rect)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if box[2] == die_box[2] and box[3] == die_box[3]:
                corner_boxes.setdefault(layer.group(1), set()).add(box)

    missing = [name for name in ROUTING_LAYERS if name not in corner_boxes]
    if missing:
        raise ValueError(f"{def_file} has no obstruction over the die's northeast corner on {' '.join(missing)}")
    square_boxes = set().union(*corner_boxes.values())
    if len(square_boxes) != 1:
        raise ValueError("the obstructions over the die's northeast corner differ between the routing layers: "
                         + ", ".join(f"{name} {sorted(boxes)}" for name, boxes in corner_boxes.items()))
    square = tuple(value / units for value in square_boxes.pop())
    die = tuple(value / units for value in die_box)
    return square, die
