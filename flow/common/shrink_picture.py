import pya

# Scales a layout picture to the given width in pixels and stores it with a palette, which keeps it small.
source = pya.QImage(picture)
small = source
if source.width() > int(width):
    small = source.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not small.save(picture):
    raise RuntimeError("cannot write " + picture)
