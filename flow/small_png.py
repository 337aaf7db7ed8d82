# ============================================================================
# small_png.py : figure saved as a palette PNG small enough to commit
# ============================================================================

import io

from PIL import Image


def save(figure, target):
    buffer = io.BytesIO()
    figure.savefig(buffer, format="png")
    buffer.seek(0)
    Image.open(buffer).convert("RGB").quantize(colors=64).save(target, optimize=True)
