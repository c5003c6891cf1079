# Spare groups on a layout picture
#
# Run as: klayout -zz -r flow/picture_spares.py -rd def=DEF -rd lefs="LEF ..." -rd margin=FRACTION -rd image=PNG

import re
import sys
from collections import defaultdict

import pya

SQUARE_SIDE = 14
SQUARE_LINE = 2
SQUARE_COLOR = 0xFF00FFFF


def fail(message):
    print(f"picture_spares: {message}")
    sys.exit(1)


# Read the settings
settings = {}
for name in ("def", "lefs", "margin", "image"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
    settings[name] = globals()[name]

# Read the cells' sizes
sizes = {}
for path in settings["lefs"].split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro is not None and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the spare cells
# A spare cell is named spare_gNNN_KIND. The tie cells that the layout adds to a spare's inputs
# take the spare's name with a number after it and stand away from the group, so they are left out.
spare = re.compile(r"spare_g(\d+)_\w+")
tie = re.compile(r".*_\d+")
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
units = None
die = None
groups = defaultdict(list)
with open(settings["def"]) as layout:
    in_components = False
    statement = ""
    for line in layout:
        words = line.split()
        if not in_components:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    fail(f"die area is not a rectangle: {line.strip()}")
                die = [float(value) for point in points for value in point]
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += line
        if ";" not in line:
            continue
        text, statement = statement.strip(), ""
        if not re.match(r"-\s+spare_g", text):
            continue
        match = component.match(text)
        if match is None:
            fail(f"unplaced or unparsed spare cell: {text}")
        name, master, x, y, orient = match.groups()
        group = spare.fullmatch(name)
        if group is None or tie.fullmatch(name):
            continue
        if master not in sizes:
            fail(f"no size for {master} of {name} in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        groups[group.group(1)].append((float(x) / units + width / 2, float(y) / units + height / 2))
if units is None or die is None:
    fail(f"no units or die area in {settings['def']}")
die = [value / units for value in die]
if not groups:
    fail(f"no spare cells in {settings['def']}")
cells = sum(len(centres) for centres in groups.values())
print(f"picture_spares: {len(groups)} spare groups of {cells} cells in {settings['def']}")

# Map the die onto the picture
# The picture covers the die and a margin of the given fraction of its longer side, at one scale in x and y.
x0, y0, x1, y1 = die
margin = float(settings["margin"]) * max(x1 - x0, y1 - y0)
left, top = x0 - margin, y1 + margin
picture = pya.PixelBuffer.read_png(settings["image"])
scale = picture.width() / (x1 - x0 + 2 * margin)
expected_height = (y1 - y0 + 2 * margin) * scale
if abs(picture.height() - expected_height) > 1.5:
    fail(f"{settings['image']} is {picture.width()} x {picture.height()} pixels, but the die and margin "
         f"give {picture.width()} x {expected_height:.0f}")

# Draw a square around each group's centroid
for number in sorted(groups):
    centres = groups[number]
    x = (sum(cx for cx, _ in centres) / len(centres) - left) * scale
    y = (top - sum(cy for _, cy in centres) / len(centres)) * scale
    x_min, y_min = round(x - SQUARE_SIDE / 2), round(y - SQUARE_SIDE / 2)
    for i in range(SQUARE_SIDE):
        for j in range(SQUARE_SIDE):
            if min(i, j, SQUARE_SIDE - 1 - i, SQUARE_SIDE - 1 - j) >= SQUARE_LINE:
                continue
            px, py = x_min + i, y_min + j
            if 0 <= px < picture.width() and 0 <= py < picture.height():
                picture.set_pixel(px, py, SQUARE_COLOR)
picture.write_png(settings["image"])
print(f"picture_spares: marked {len(groups)} groups in {settings['image']}")
