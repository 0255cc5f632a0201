import pya

# run as: klayout -zz -r flow/scale_image.py -rd image=PNG -rd width=PIXELS -rd out_file=PNG
picture = pya.QImage(image)
if picture.isNull():
    raise SystemExit(f"scale image: cannot read {image}")
small = picture.scaled(int(width), int(width), pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
if not small.save(out_file):
    raise SystemExit(f"scale image: cannot write {out_file}")
