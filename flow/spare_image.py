import re
import sys

import pya

# run as: klayout -zz -r flow/spare_image.py -rd image=PNG -rd def_file=DEF -rd out_file=PNG [-rd used_file=PATCH]
# the picture is drawn at 0.1 um a pixel, with the die centred in it; clusters with spares that an ECO's connection
# list names are framed in red
resolution = 0.1
frame_margin = 1.5
frame_width = 4
colour = 0xFFFFFFFF
used_colour = 0xFFFF3030

text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

# cluster outlines from the placed spare cells
clusters = {}
for name, x, y in re.findall(r"^\s*- (spare_\d+_\w+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    cluster = int(name.split("_")[1])
    x, y = int(x) / units, int(y) / units
    box = clusters.get(cluster, [x, y, x, y])
    clusters[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x + 1.0), max(box[3], y + 0.27)]
if not clusters:
    print("spare image: no placed spare cells in " + def_file)
    sys.exit(1)

used_clusters = set()
if globals().get("used_file"):
    used_clusters = {int(cluster) for cluster in re.findall(r"\{instance\} \{spare_(\d+)_", open(used_file).read())}
    if not used_clusters:
        print("spare image: no spare in " + used_file)
        sys.exit(1)

picture = pya.PixelBuffer.read_png(image)
margin_x = (picture.width() * resolution - (die[2] - die[0])) / 2
margin_y = (picture.height() * resolution - (die[3] - die[1])) / 2
if abs(margin_x - margin_y) > 2 * resolution:
    print(f"spare image: the picture is not the die at {resolution} um a pixel")
    sys.exit(1)


def pixel(x, y):
    return (round((x - die[0] + margin_x) / resolution), round((die[3] + margin_y - y) / resolution))


for cluster, box in clusters.items():
    shade = used_colour if cluster in used_clusters else colour
    left, top = pixel(box[0] - frame_margin, box[3] + frame_margin)
    right, bottom = pixel(box[2] + frame_margin, box[1] - frame_margin)
    for step in range(frame_width):
        for column in range(left, right + 1):
            picture.set_pixel(column, top + step, shade)
            picture.set_pixel(column, bottom - step, shade)
        for row in range(top, bottom + 1):
            picture.set_pixel(left + step, row, shade)
            picture.set_pixel(right - step, row, shade)

picture.write_png(out_file)
print(f"spare image: {out_file} with {len(clusters)} clusters framed, {len(used_clusters & set(clusters))} of them in use")
