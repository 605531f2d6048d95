# ======================================================================
# shrink_picture.py : layout picture scaled down for the README
# ======================================================================

import pya

picture = pya.QImage(source)
small = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError("could not write " + target)
