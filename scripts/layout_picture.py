# ============================================================================
# layout_picture.py
# PNG floorplan picture with cells coloured by unit
# ============================================================================

import struct
import sys
import zlib

import numpy as np

UNIT_COLORS = {
    "u_rd":       (70, 130, 200),
    "u_wr":       (200, 90, 60),
    "u_src_fifo": (110, 170, 230),
    "u_dst_fifo": (150, 200, 240),
    "u_out_fifo": (230, 140, 110),
    "u_unpack":   (120, 190, 120),
    "u_vscale":   (60, 160, 80),
    "u_hscale":   (170, 200, 60),
    "u_color":    (220, 190, 60),
    "u_blend":    (200, 110, 180),
    "u_hist":     (150, 90, 190),
    "u_pack":     (240, 170, 150),
    "u_regs":     (120, 120, 120),
}
OTHER = (185, 185, 185)
MACRO = (40, 40, 40)
BLOCKAGE = (235, 80, 80)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            out.write(struct.pack(">I", len(data)) + tag + data)
            out.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


def main(boxes_path, png_path, size=800):
    rows = [line.split() for line in open(boxes_path)]
    die_x, die_y = float(rows[0][1]), float(rows[0][2])
    scale = size / max(die_x, die_y)
    image = np.full((int(die_y * scale) + 1, int(die_x * scale) + 1, 3), 255, dtype=np.uint8)

    def paint(x0, y0, x1, y1, color, outline=False):
        c0, c1 = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
        r0 = image.shape[0] - max(int(y1 * scale), int(y0 * scale) + 1)
        r1 = image.shape[0] - int(y0 * scale)
        if outline:
            image[r0:r1, c0:c0 + 2] = color
            image[r0:r1, c1 - 2:c1] = color
            image[r0:r0 + 2, c0:c1] = color
            image[r1 - 2:r1, c0:c1] = color
        else:
            image[r0:r1, c0:c1] = color

    # Cells first, macros over them, blockages outlined on top
    for kind, unit, *box in rows[1:]:
        if kind == "cell":
            paint(*map(float, box), UNIT_COLORS.get(unit, OTHER))
    for kind, unit, *box in rows[1:]:
        if kind == "macro":
            paint(*map(float, box), MACRO)
    for kind, unit, *box in rows[1:]:
        if kind == "blockage":
            paint(*map(float, box), BLOCKAGE, outline=True)
    write_png(png_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
