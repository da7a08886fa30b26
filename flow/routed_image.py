# ------------------------------------------------------------------------------
# routed_image.py    Small copy of the flow's routed layout picture
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/routed_image.py, with IMAGE_IN and IMAGE_PNG set.

import os
import pya

image = pya.QImage(os.environ["IMAGE_IN"])
if image.isNull():
    raise RuntimeError("routed_image.py: cannot read " + os.environ["IMAGE_IN"])

# An indexed palette keeps the picture small enough to commit.
small = image.scaledToWidth(900, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(os.environ["IMAGE_PNG"]):
    raise RuntimeError("routed_image.py: cannot write " + os.environ["IMAGE_PNG"])
print("routed_image.py: wrote " + os.environ["IMAGE_PNG"])
