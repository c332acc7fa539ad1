#!/usr/bin/env python3
# ============================================================================
# dpu_model.py
# Bit-exact reference model of one frame
# ============================================================================
"""Reference model of the composition engine, one frame at a time.

A Device takes APB writes as the register file sees them, owns the lookup,
coefficient and histogram tables, and renders a frame on START into a memory
image of 32-bit words. Run with --selftest for hand-computed spot checks.
"""

import sys
from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID          = 0x000
CTRL        = 0x004
START       = 0x008
STATUS      = 0x00C
IRQ_STATUS  = 0x010
IRQ_ENABLE  = 0x014
CLKSEL      = 0x018
GALPHA      = 0x01C
SRC_BASE    = 0x020
SRC_STRIDE  = 0x024
SRC_SIZE    = 0x028
DST_BASE    = 0x02C
DST_STRIDE  = 0x030
OUT_BASE    = 0x034
OUT_PITCH   = 0x038
OUT_SIZE    = 0x03C
HSTEP       = 0x040
VSTEP       = 0x044
STRIPE      = 0x048
CSC1_M      = 0x050
CSC1_OFF    = 0x074
CSC2_M      = 0x080
CSC2_OFF    = 0x0A4
HIST_CLEAR  = 0x0B0
HIST        = 0x1000
LUT_R       = 0x2000
LUT_G       = 0x2400
LUT_B       = 0x2800
HCOEF       = 0x3000
VCOEF       = 0x3100

CTRL_BLEND     = 0x01
CTRL_ALPHA_DST = 0x02
CTRL_DITHER    = 0x04
CTRL_HIST      = 0x08
CTRL_LUT       = 0x10

IRQ_DONE      = 0x01
IRQ_ABORT     = 0x02
IRQ_AXI_ERROR = 0x04
IRQ_TIMEOUT   = 0x08
IRQ_REFUSED   = 0x10

VTAPS      = 3
UNITY_STEP = 0x10000
HIST_MAX   = 0xFFFFFF
MEM_WORDS  = 262144
MEM_FILL   = 0xDEADBEEF

DITHER_MATRIX = np.array([[ 0,  8,  2, 10],
                          [12,  4, 14,  6],
                          [ 3, 11,  1,  9],
                          [15,  7, 13,  5]], dtype=np.int64)

# offset: (writable bits, reset value)
RW_REGISTERS = {
    CTRL:       (0x0000001F, 0),
    IRQ_ENABLE: (0x0000001F, 0),
    CLKSEL:     (0x00000001, 0),
    GALPHA:     (0x000000FF, 0xFF),
    SRC_BASE:   (0xFFFFFFE0, 0),
    SRC_STRIDE: (0x0000FFE0, 0),
    SRC_SIZE:   (0x1FFF1FFF, 0),
    DST_BASE:   (0xFFFFFFF0, 0),
    DST_STRIDE: (0x0000FFF0, 0),
    OUT_BASE:   (0xFFFFFF00, 0),
    OUT_PITCH:  (0x00FFFF00, 0),
    OUT_SIZE:   (0x1FFF1FFF, 0),
    HSTEP:      (0x0003FFFF, UNITY_STEP),
    VSTEP:      (0x0003FFFF, UNITY_STEP),
    STRIPE:     (0x000003FF, 256),
}
for _bank in (CSC1_M, CSC2_M):
    for _k in range(9):
        RW_REGISTERS[_bank + 4 * _k] = (0x3FFF, 1024 if _k in (0, 4, 8) else 0)
for _bank in (CSC1_OFF, CSC2_OFF):
    for _k in range(3):
        RW_REGISTERS[_bank + 4 * _k] = (0x1FFF, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient_taps(word):
    return [signed(word >> (9 * i), 9) for i in range(5)]


def coefficient_word(taps):
    word = 0
    for i, c in enumerate(taps):
        word |= (c & 0x1FF) << (9 * i)
    return word


def pack_pixel(a, r, g, b):
    return (a << 30) | (r << 20) | (g << 10) | b


# ----------------------------------------------------------------------------
# Frame parameters
# ----------------------------------------------------------------------------

@dataclass
class FrameConfig:
    ctrl:         int
    galpha:       int
    src_base:     int
    src_stride:   int
    src_width:    int
    src_height:   int
    dst_base:     int
    dst_stride:   int
    out_base:     int
    out_pitch:    int
    out_width:    int
    out_height:   int
    hstep:        int
    vstep:        int
    stripe_width: int
    csc1_m:       list
    csc1_off:     list
    csc2_m:       list
    csc2_off:     list

    @classmethod
    def from_registers(cls, regs):
        def matrix(bank):
            return [[signed(regs[bank + 4 * (3 * i + j)], 14) for j in range(3)] for i in range(3)]

        def offsets(bank):
            return [signed(regs[bank + 4 * i], 13) for i in range(3)]

        return cls(
            ctrl=regs[CTRL],
            galpha=regs[GALPHA],
            src_base=regs[SRC_BASE],
            src_stride=regs[SRC_STRIDE],
            src_width=regs[SRC_SIZE] & 0x1FFF,
            src_height=(regs[SRC_SIZE] >> 16) & 0x1FFF,
            dst_base=regs[DST_BASE],
            dst_stride=regs[DST_STRIDE],
            out_base=regs[OUT_BASE],
            out_pitch=regs[OUT_PITCH],
            out_width=regs[OUT_SIZE] & 0x1FFF,
            out_height=(regs[OUT_SIZE] >> 16) & 0x1FFF,
            hstep=regs[HSTEP],
            vstep=regs[VSTEP],
            stripe_width=regs[STRIPE],
            csc1_m=matrix(CSC1_M),
            csc1_off=offsets(CSC1_OFF),
            csc2_m=matrix(CSC2_M),
            csc2_off=offsets(CSC2_OFF),
        )

    def refusal(self):
        """Reason the START checks refuse the frame, or None."""
        if self.out_width == 0 or self.out_width % 8:
            return "OUT_WIDTH zero or not a multiple of 8"
        if self.out_height == 0 or self.src_width == 0 or self.src_height == 0:
            return "OUT_HEIGHT, SRC_WIDTH or SRC_HEIGHT zero"
        if self.stripe_width == 0 or self.stripe_width % 8:
            return "STRIPE_WIDTH zero or not a multiple of 8"
        if self.hstep < 0x1000 or self.vstep < 0x1000:
            return "step below 0x01000"
        if self.hstep == UNITY_STEP and self.stripe_width > 256:
            return "unscaled stripe wider than 256"
        if self.hstep != UNITY_STEP and ((self.stripe_width - 1) * self.hstep) >> 16 > 251:
            return "scaled stripe needs more than 256 source columns"
        return None


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

@dataclass
class Stripe:
    x0:     int
    n:      int
    cfirst: int
    clast:  int
    cs:     int
    ce:     int
    p0:     int
    rl:     int


def clamp(value, low, high):
    return max(low, min(high, value))


def last_source_row(cfg, vtaps):
    last_tap = vtaps - 1 - (vtaps - 1) // 2
    if cfg.vstep == UNITY_STEP:
        return min(cfg.out_height - 1, cfg.src_height - 1)
    return clamp(((cfg.out_height - 1) * cfg.vstep >> 16) + last_tap, 0, cfg.src_height - 1)


def stripe_geometry(cfg, x0, vtaps):
    n = min(cfg.stripe_width, cfg.out_width - x0)
    if cfg.hstep == UNITY_STEP:
        p0 = 0
        cfirst = x0
        clast = x0 + n - 1
    else:
        p0 = x0 * cfg.hstep
        cfirst = (p0 >> 16) - 1
        clast = (((x0 + n - 1) * cfg.hstep) >> 16) + 2
    cs = clamp(cfirst, 0, cfg.src_width - 1)
    ce = clamp(clast, 0, cfg.src_width - 1)
    return Stripe(x0, n, cfirst, clast, cs, ce, p0, last_source_row(cfg, vtaps))


def stripes(cfg, vtaps):
    return [stripe_geometry(cfg, x0, vtaps) for x0 in range(0, cfg.out_width, cfg.stripe_width)]


def frame_counts(cfg, vtaps):
    """Transfer counts of one frame, as the AXI and line buffer side see them."""
    plan = stripes(cfg, vtaps)
    blend = bool(cfg.ctrl & CTRL_BLEND)
    return {
        "stripes":        len(plan),
        "fetched_pixels": sum((s.rl + 1) * (s.ce - s.cs + 1) for s in plan),
        "source_beats":   sum((s.rl + 1) * ((s.ce >> 3) - (s.cs >> 3) + 1) for s in plan),
        "dst_entries":    cfg.out_width * cfg.out_height // 4 if blend else 0,
        "output_beats":   cfg.out_width * cfg.out_height // 8,
        "output_pixels":  cfg.out_width * cfg.out_height,
    }


# ----------------------------------------------------------------------------
# Pixel arithmetic
# ----------------------------------------------------------------------------

def read_surface(mem, base, stride, width, height):
    rows = np.arange(height, dtype=np.int64)[:, None]
    cols = np.arange(width, dtype=np.int64)[None, :]
    index = (base >> 2) + rows * (stride >> 2) + cols
    return mem[index].astype(np.int64)


def split_pixel(words):
    rgb = np.stack([(words >> 20) & 0x3FF, (words >> 10) & 0x3FF, words & 0x3FF])
    return rgb, (words >> 30) & 0x3


def vertical_filter(rgb, alpha, cfg, vcoef, vtaps):
    """Rows of 12-bit components for every source column, (3, OUT_HEIGHT, SRC_WIDTH)."""
    y = np.arange(cfg.out_height, dtype=np.int64)
    bottom = cfg.src_height - 1
    if cfg.vstep == UNITY_STEP:
        rows = np.clip(y, 0, bottom)
        return 4 * rgb[:, rows, :], alpha[rows, :]

    q = y * cfg.vstep
    whole = q >> 16
    phase = (q >> 11) & 31
    centre = (vtaps - 1) // 2
    taps = np.array([coefficient_taps(w) for w in vcoef], dtype=np.int64)
    total = np.zeros((3, cfg.out_height, cfg.src_width), dtype=np.int64)
    for i in range(vtaps):
        rows = np.clip(whole - centre + i, 0, bottom)
        total += taps[phase, i][None, :, None] * rgb[:, rows, :]
    return np.clip((total + 16) >> 5, 0, 4095), alpha[np.clip(whole, 0, bottom), :]


def horizontal_filter(column, column_alpha, cfg, hcoef):
    """Output components (3, OUT_HEIGHT, OUT_WIDTH) from the vertical outputs."""
    x = np.arange(cfg.out_width, dtype=np.int64)
    right = cfg.src_width - 1
    if cfg.hstep == UNITY_STEP:
        cols = np.clip(x, 0, right)
        return column[:, :, cols], column_alpha[:, cols]

    p = x * cfg.hstep
    whole = p >> 16
    phase = (p >> 11) & 31
    taps = np.array([coefficient_taps(w) for w in hcoef], dtype=np.int64)
    total = np.zeros((3, cfg.out_height, cfg.out_width), dtype=np.int64)
    for i in range(4):
        cols = np.clip(whole - 1 + i, 0, right)
        total += taps[phase, i][None, None, :] * column[:, :, cols]
    return np.clip((total + 64) >> 7, 0, 4095), column_alpha[:, np.clip(whole, 0, right)]


def color_matrix(rgb, m, off):
    out = np.empty_like(rgb)
    for i in range(3):
        total = m[i][0] * rgb[0] + m[i][1] * rgb[1] + m[i][2] * rgb[2]
        out[i] = np.clip(((total + 512) >> 10) + off[i], 0, 4095)
    return out


def lookup(rgb, lut):
    out = np.empty_like(rgb)
    for i in range(3):
        word = np.asarray(lut[i], dtype=np.int64)[rgb[i] >> 4]
        base = word & 0xFFFF
        slope = ((word >> 16) & 0xFFFF) - (((word >> 31) & 1) << 16)
        out[i] = np.clip(base + ((slope * (rgb[i] & 15)) >> 4), 0, 65535) >> 4
    return out


def blend(rgb, source_alpha, dst_words, cfg):
    dst_rgb, dst_alpha = split_pixel(dst_words)
    a2 = dst_alpha if cfg.ctrl & CTRL_ALPHA_DST else source_alpha
    a8 = ((85 * a2) * (cfg.galpha + 1)) >> 8
    d = 4 * dst_rgb
    return d + ((a8[None] * (rgb - d) + 128) >> 8), dst_alpha


def dither(rgb, cfg):
    if not cfg.ctrl & CTRL_DITHER:
        return np.minimum((rgb + 2) >> 2, 1023)
    y = np.arange(cfg.out_height) % 4
    x = np.arange(cfg.out_width) % 4
    offset = DITHER_MATRIX[y[:, None], x[None, :]]
    return np.minimum((4 * rgb + offset[None]) >> 4, 1023)


def luma(rgb10):
    return (77 * rgb10[0] + 150 * rgb10[1] + 29 * rgb10[2]) >> 10


def pixel_order(cfg):
    """Number of every output pixel in output order, (OUT_HEIGHT, OUT_WIDTH)."""
    order = np.empty((cfg.out_height, cfg.out_width), dtype=np.int64)
    rows = np.arange(cfg.out_height)[:, None]
    for x0 in range(0, cfg.out_width, cfg.stripe_width):
        n = min(cfg.stripe_width, cfg.out_width - x0)
        order[:, x0:x0 + n] = x0 * cfg.out_height + rows * n + np.arange(n)[None, :]
    return order


def output_index(cfg):
    """Word index of every output pixel in the tiled surface."""
    y = np.arange(cfg.out_height, dtype=np.int64)[:, None]
    x = np.arange(cfg.out_width, dtype=np.int64)[None, :]
    byte = cfg.out_base + (y >> 3) * cfg.out_pitch + (x >> 3) * 256 + (y & 7) * 32 + 4 * (x & 7)
    return byte >> 2


def render(cfg, mem, tables, vtaps=VTAPS):
    """Output pixels (OUT_HEIGHT, OUT_WIDTH) of RGB10A2 words."""
    src = read_surface(mem, cfg.src_base, cfg.src_stride, cfg.src_width, cfg.src_height)
    rgb, alpha = split_pixel(src)

    column, column_alpha = vertical_filter(rgb, alpha, cfg, tables.table("vcoef", cfg.vstep != UNITY_STEP), vtaps)
    color, out_alpha = horizontal_filter(column, column_alpha, cfg, tables.table("hcoef", cfg.hstep != UNITY_STEP))

    color = color_matrix(color, cfg.csc1_m, cfg.csc1_off)
    color = color_matrix(color, cfg.csc2_m, cfg.csc2_off)
    if cfg.ctrl & CTRL_LUT:
        color = lookup(color, [tables.table(name, True) for name in ("lut_r", "lut_g", "lut_b")])

    if cfg.ctrl & CTRL_BLEND:
        dst = read_surface(mem, cfg.dst_base, cfg.dst_stride, cfg.out_width, cfg.out_height)
        color, out_alpha = blend(color, out_alpha, dst, cfg)
    assert color.min() >= 0 and color.max() <= 4095

    rgb10 = dither(color, cfg)
    return pack_pixel(out_alpha, rgb10[0], rgb10[1], rgb10[2]), rgb10


# ----------------------------------------------------------------------------
# Device
# ----------------------------------------------------------------------------

class Tables:
    """Lookup and coefficient tables; None marks a word never written."""

    def __init__(self):
        self.words = {
            "lut_r": [None] * 256,
            "lut_g": [None] * 256,
            "lut_b": [None] * 256,
            "hcoef": [None] * 32,
            "vcoef": [None] * 32,
        }

    def table(self, name, used):
        words = self.words[name]
        if not used:
            return [0] * len(words)
        if any(w is None for w in words):
            raise ValueError(f"frame uses {name} before every word is written")
        return words


class Device:
    def __init__(self, mem=None, vtaps=VTAPS):
        assert 3 <= vtaps <= 5
        self.vtaps = vtaps
        self.mem = np.full(MEM_WORDS, MEM_FILL, dtype=np.uint32) if mem is None else mem
        self.regs = {offset: reset for offset, (_, reset) in RW_REGISTERS.items()}
        self.irq_status = 0
        self.tables = Tables()
        self.coefficient_low = 0
        self.hist_banks = None
        self.last_frame = None

    def apb_write(self, addr, data):
        """One APB write; returns True where the access ends with PSLVERR."""
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if addr in RW_REGISTERS:
            self.regs[addr] = data & RW_REGISTERS[addr][0]
        elif addr == IRQ_STATUS:
            self.irq_status &= ~data
        elif addr == START:
            return self.start() if data & 1 else False
        elif addr == HIST_CLEAR:
            if data & 1:
                self.hist_banks = np.zeros((2, 256), dtype=np.int64)
        elif LUT_R <= addr < LUT_B + 0x400:
            name = ("lut_r", "lut_g", "lut_b")[(addr - LUT_R) >> 10]
            self.tables.words[name][(addr >> 2) & 0xFF] = data
        elif HCOEF <= addr < VCOEF + 0x100:
            name = "hcoef" if addr < VCOEF else "vcoef"
            phase = (addr >> 3) & 31
            if addr & 4:
                self.tables.words[name][phase] = ((data & 0x3FFF) << 32) | self.coefficient_low
            else:
                self.coefficient_low = data
        return False

    def apb_read(self, addr):
        """PRDATA of an APB read; None where it depends on timing (STATUS)."""
        addr &= 0xFFFC
        if addr == ID:
            return 0x44505501
        if addr in RW_REGISTERS:
            return self.regs[addr]
        if addr == IRQ_STATUS:
            return self.irq_status
        if addr == STATUS:
            return None
        if HIST <= addr < HIST + 0x400:
            hist = self.hist_read()
            return None if hist is None else int(hist[(addr >> 2) & 0xFF])
        if LUT_R <= addr < LUT_B + 0x400:
            return self.tables.words[("lut_r", "lut_g", "lut_b")[(addr - LUT_R) >> 10]][(addr >> 2) & 0xFF]
        if HCOEF <= addr < VCOEF + 0x100:
            word = self.tables.words["hcoef" if addr < VCOEF else "vcoef"][(addr >> 3) & 31]
            if word is None:
                return None
            return word >> 32 if addr & 4 else word & 0xFFFFFFFF
        return 0

    def hist_read(self):
        """HIST[0..255] as APB reads return them (both banks summed)."""
        if self.hist_banks is None:
            return None
        return self.hist_banks.sum(axis=0)

    def start(self):
        cfg = FrameConfig.from_registers(self.regs)
        reason = cfg.refusal()
        if reason is not None:
            self.irq_status |= IRQ_REFUSED
            self.last_frame = {"refused": reason}
            return True

        assert all(s.ce - s.cs + 1 <= 256 for s in stripes(cfg, self.vtaps))
        pixels, rgb10 = render(cfg, self.mem, self.tables, self.vtaps)

        if cfg.ctrl & CTRL_HIST:
            if self.hist_banks is None:
                raise ValueError("histogram enabled before HIST_CLEAR")
            bins = luma(rgb10)
            bank = pixel_order(cfg) & 1
            for k in range(2):
                count = np.bincount(bins[bank == k], minlength=256)
                self.hist_banks[k] = np.minimum(self.hist_banks[k] + count, HIST_MAX)

        # write in output order so that overlapping tiles end as the engine leaves them
        index = output_index(cfg).ravel()
        order = np.argsort(pixel_order(cfg), axis=None)
        assert index.max() < MEM_WORDS
        self.mem[index[order]] = pixels.ravel()[order].astype(np.uint32)
        self.irq_status |= IRQ_DONE
        self.last_frame = {"config": cfg, "pixels": pixels, "counts": frame_counts(cfg, self.vtaps)}
        return False


def run_case(apb_writes, mem, vtaps=VTAPS):
    """APB writes, then START; returns the device after the frame."""
    device = Device(mem, vtaps)
    for addr, data in apb_writes:
        device.apb_write(addr, data)
    device.apb_write(START, 1)
    return device


# ----------------------------------------------------------------------------
# Scalar cross-check
# ----------------------------------------------------------------------------

def scalar_frame(cfg, mem, tables, vtaps=VTAPS):
    """Pixel by pixel through the stripes and line buffers; slow, for checks."""
    centre = (vtaps - 1) // 2
    hcoef = tables.table("hcoef", cfg.hstep != UNITY_STEP)
    vcoef = tables.table("vcoef", cfg.vstep != UNITY_STEP)
    luts = [tables.table(name, bool(cfg.ctrl & CTRL_LUT)) for name in ("lut_r", "lut_g", "lut_b")]
    out = {}
    bins = [[0] * 256, [0] * 256]
    number = 0

    for s in stripes(cfg, vtaps):
        buffer = [[int(mem[(cfg.src_base + r * cfg.src_stride) // 4 + c]) for c in range(s.cs, s.ce + 1)]
                  for r in range(s.rl + 1)]

        def column(y, c):
            address = clamp(c, 0, cfg.src_width - 1) - s.cs
            assert 0 <= address <= s.ce - s.cs
            if cfg.vstep == UNITY_STEP:
                row = clamp(y, 0, cfg.src_height - 1)
                assert row <= s.rl
                word = buffer[row][address]
                return [4 * ((word >> k) & 0x3FF) for k in (20, 10, 0)], word >> 30
            q = y * cfg.vstep
            taps = coefficient_taps(vcoef[(q >> 11) & 31])
            rows = [clamp((q >> 16) - centre + i, 0, cfg.src_height - 1) for i in range(vtaps)]
            assert max(rows) <= s.rl
            values = []
            for k in (20, 10, 0):
                total = sum(taps[i] * ((buffer[rows[i]][address] >> k) & 0x3FF) for i in range(vtaps))
                values.append(clamp((total + 16) >> 5, 0, 4095))
            return values, buffer[rows[centre]][address] >> 30

        for y in range(cfg.out_height):
            for x in range(s.x0, s.x0 + s.n):
                if cfg.hstep == UNITY_STEP:
                    color, alpha = column(y, x)
                else:
                    p = x * cfg.hstep
                    taps = coefficient_taps(hcoef[(p >> 11) & 31])
                    window = [column(y, (p >> 16) - 1 + i) for i in range(4)]
                    color = [clamp((sum(taps[i] * window[i][0][k] for i in range(4)) + 64) >> 7, 0, 4095)
                             for k in range(3)]
                    alpha = window[1][1]

                for m, off in ((cfg.csc1_m, cfg.csc1_off), (cfg.csc2_m, cfg.csc2_off)):
                    color = [clamp(((sum(m[i][j] * color[j] for j in range(3)) + 512) >> 10) + off[i], 0, 4095)
                             for i in range(3)]

                if cfg.ctrl & CTRL_LUT:
                    looked = []
                    for k in range(3):
                        word = luts[k][color[k] >> 4]
                        slope = signed(word >> 16, 16)
                        looked.append(clamp((word & 0xFFFF) + ((slope * (color[k] & 15)) >> 4), 0, 65535) >> 4)
                    color = looked

                if cfg.ctrl & CTRL_BLEND:
                    dst = int(mem[(cfg.dst_base + y * cfg.dst_stride) // 4 + x])
                    a2 = dst >> 30 if cfg.ctrl & CTRL_ALPHA_DST else alpha
                    a8 = ((85 * a2) * (cfg.galpha + 1)) >> 8
                    blended = []
                    for k, shift in enumerate((20, 10, 0)):
                        d = 4 * ((dst >> shift) & 0x3FF)
                        blended.append(d + ((a8 * (color[k] - d) + 128) >> 8))
                    color, alpha = blended, dst >> 30

                if cfg.ctrl & CTRL_DITHER:
                    rgb10 = [min((4 * c + int(DITHER_MATRIX[y % 4][x % 4])) >> 4, 1023) for c in color]
                else:
                    rgb10 = [min((c + 2) >> 2, 1023) for c in color]

                out[(x, y)] = pack_pixel(alpha, *rgb10)
                level = (77 * rgb10[0] + 150 * rgb10[1] + 29 * rgb10[2]) >> 10
                bins[number & 1][level] = min(bins[number & 1][level] + 1, HIST_MAX)
                number += 1
    return out, bins


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def _frame_device(width, height, src_width, src_height, ctrl=0, hstep=UNITY_STEP, vstep=UNITY_STEP,
                  stripe=256, galpha=0xFF):
    device = Device()
    for addr, data in ((CTRL, ctrl), (GALPHA, galpha),
                       (SRC_BASE, 0x1000), (SRC_STRIDE, 0x800), (SRC_SIZE, src_height << 16 | src_width),
                       (DST_BASE, 0x40010), (DST_STRIDE, 0x410),
                       (OUT_BASE, 0x80000), (OUT_PITCH, (width // 8) * 256),
                       (OUT_SIZE, height << 16 | width),
                       (HSTEP, hstep), (VSTEP, vstep), (STRIPE, stripe), (HIST_CLEAR, 1)):
        device.apb_write(addr, data)
    return device


def _put_source(device, pixels):
    height, width = pixels.shape
    for y in range(height):
        start = (0x1000 >> 2) + y * (0x800 >> 2)
        device.mem[start:start + width] = pixels[y]


def _put_dst(device, pixels):
    height, width = pixels.shape
    for y in range(height):
        start = (0x40010 >> 2) + y * (0x410 >> 2)
        device.mem[start:start + width] = pixels[y]


def _write_coefficients(device, table, taps_by_phase):
    for phase, taps in enumerate(taps_by_phase):
        word = coefficient_word(taps)
        device.apb_write(table + 8 * phase, word & 0xFFFFFFFF)
        device.apb_write(table + 8 * phase + 4, word >> 32)


def _output(device):
    return device.last_frame["pixels"]


def selftest():
    checks = []

    def check(name, condition):
        checks.append((name, bool(condition)))

    rng = np.random.default_rng(1)

    # identity pass-through
    device = _frame_device(64, 8, 64, 8)
    source = rng.integers(0, 1 << 32, size=(8, 64), dtype=np.uint64).astype(np.uint32)
    _put_source(device, source)
    device.apb_write(START, 1)
    check("identity pass-through", np.array_equal(_output(device), source.astype(np.int64)))
    tiled = device.mem[(0x80000 >> 2) + 3 * 64 + 5 * 8 + 2]
    check("tiled address of (26, 5)", tiled == source[5, 26])
    check("identity status DONE", device.irq_status == IRQ_DONE)

    # blend value: s = 4000, d = 800, a2 = 2, GALPHA 0x7F gives a8 = 170 * 128 >> 8 = 85,
    # out = 800 + ((85 * 3200 + 128) >> 8) = 800 + 1063 = 1863, out10 = 1865 >> 2 = 466
    device = _frame_device(8, 8, 8, 8, ctrl=CTRL_BLEND, galpha=0x7F)
    _put_source(device, np.full((8, 8), pack_pixel(2, 1000, 0, 1023), dtype=np.uint32))
    _put_dst(device, np.full((8, 8), pack_pixel(1, 200, 1023, 0), dtype=np.uint32))
    device.apb_write(START, 1)
    # G: d = 4092, s = 0: 4092 + ((85 * -4092 + 128) >> 8) = 4092 - 1359 = 2733, out10 = 683
    # B: d = 0, s = 4092: (85 * 4092 + 128) >> 8 = 1359, out10 = 340
    check("blend value", _output(device)[3, 3] == pack_pixel(1, 466, 683, 340))

    # alpha from the destination: a2 = 0 gives out = dst
    device = _frame_device(8, 8, 8, 8, ctrl=CTRL_BLEND | CTRL_ALPHA_DST)
    _put_source(device, np.full((8, 8), pack_pixel(3, 1000, 0, 1023), dtype=np.uint32))
    _put_dst(device, np.full((8, 8), pack_pixel(0, 200, 1023, 0), dtype=np.uint32))
    device.apb_write(START, 1)
    check("blend alpha from destination", _output(device)[0, 0] == pack_pixel(0, 200, 1023, 0))

    # dither: R10 = 1 and OFF0 = 2 give c = 6, (24 + B) >> 4 is 2 where B >= 8;
    # G10 = 1023 and OFF1 = 3 give c = 4095, (16380 + B) >> 4 is 1024 where B >= 4 and clamps
    device = _frame_device(8, 8, 8, 8, ctrl=CTRL_DITHER)
    device.apb_write(CSC2_OFF, 2)
    device.apb_write(CSC2_OFF + 4, 3)
    _put_source(device, np.full((8, 8), pack_pixel(0, 1, 1023, 0), dtype=np.uint32))
    device.apb_write(START, 1)
    out = _output(device)
    red = (out >> 20) & 0x3FF
    green = (out >> 10) & 0x3FF
    matrix = np.tile(DITHER_MATRIX, (2, 2))
    check("dither rounding", np.array_equal(red, np.where(matrix >= 8, 2, 1)))
    check("dither clamp", np.all(green == 1023))
    check("dither position (1, 0)", red[0, 1] == 2 and red[0, 0] == 1 and red[1, 0] == 2)

    # no dither: (c + 2) >> 2 rounds 6 to 2 and 5 to 1
    device = _frame_device(8, 8, 8, 8)
    device.apb_write(CSC2_OFF, 2)
    device.apb_write(CSC2_OFF + 4, 1)
    _put_source(device, np.full((8, 8), pack_pixel(0, 1, 1, 0), dtype=np.uint32))
    device.apb_write(START, 1)
    check("rounding without dither", _output(device)[0, 0] == pack_pixel(0, 2, 1, 0))

    # LUT: c = 0x235: base 1000, slope -160, f 5 gives (1000 - 50) >> 4 = 59;
    # c = 0x013: base 100, slope -7, f 3 gives (100 + (-21 >> 4)) >> 4 = 98 >> 4 = 6;
    # c = 0xFFF: base 65530, slope 100, f 15 gives 65623, clamped to 65535, >> 4 = 4095
    words = [0] * 256
    words[0x23] = ((-160 & 0xFFFF) << 16) | 1000
    words[0x01] = ((-7 & 0xFFFF) << 16) | 100
    words[0xFF] = (100 << 16) | 65530
    values = lookup(np.array([[0x235], [0x013], [0xFFF]], dtype=np.int64), [words, words, words])
    check("LUT interpolation", values[:, 0].tolist() == [59, 6, 4095])
    words[0x10] = ((-2000 & 0xFFFF) << 16) | 100
    check("LUT clamp at zero", lookup(np.full((3, 1), 0x10F, dtype=np.int64), [words] * 3)[0, 0] == 0)

    # CSC rounding and clamping
    m = [[1024, 0, 0], [-2048, 0, 0], [512, 512, 0]]
    values = color_matrix(np.array([[1001], [2], [0]], dtype=np.int64), m, [-1, 100, 0])
    # R: 1001 - 1 = 1000; G: -2002 + 100 < 0 -> 0; B: (512 * 1003 + 512) >> 10 = 502
    check("CSC rounding and clamp", values[:, 0].tolist() == [1000, 0, 502])

    # clamping at the edges: OUT 64 from SRC 40, 1-row source, 3x vertical upscale
    device = _frame_device(64, 12, 40, 1, vstep=0x5555, stripe=16)
    _write_coefficients(device, VCOEF, [[-10, 90, 48]] * 32)
    row = rng.integers(0, 1 << 32, size=(1, 40), dtype=np.uint64).astype(np.uint32)
    _put_source(device, row)
    device.apb_write(START, 1)
    expected = np.tile(row[0, np.minimum(np.arange(64), 39)].astype(np.int64), (12, 1))
    check("edge clamp right and bottom", np.array_equal(_output(device), expected))
    geometry = [(s.cs, s.ce) for s in stripes(device.last_frame["config"], VTAPS)]
    check("edge stripes", geometry == [(0, 15), (16, 31), (32, 39), (39, 39)])
    check("edge fetched pixels", device.last_frame["counts"]["fetched_pixels"] == 41)

    # 2-tap-equivalent phase: HSTEP 0x8000, phase 16 = [0, 64, 64, 0],
    # odd x averages columns (x-1)/2 and (x+1)/2: 2 * (100 + 103) = 406, (406 + 2) >> 2 = 102
    device = _frame_device(16, 8, 8, 8, hstep=0x8000)
    _write_coefficients(device, HCOEF, [[0, 128 - 4 * p, 4 * p, 0] for p in range(32)])
    _put_source(device, np.tile(np.array([pack_pixel(p & 3, 100 + 3 * p, 4 * p, 1023 - p) for p in range(8)],
                                         dtype=np.uint32), (8, 1)))
    device.apb_write(START, 1)
    out = _output(device)
    check("2-tap phase average", ((out[0, 1] >> 20) & 0x3FF) == 102)
    check("2-tap phase alpha from w1", (out[0, 3] >> 30) == 1 and (out[0, 2] >> 30) == 1)
    check("phase 0 identity", ((out[0, 4] >> 20) & 0x3FF) == 106)
    check("right clamp at x = 15", ((out[0, 15] >> 20) & 0x3FF) == 121)

    # vertical arithmetic: [-20, 140, 8] on rows of 1023 above 0 goes below zero and clamps.
    # c3 and c4 are set, and three taps must ignore them.
    device = _frame_device(8, 8, 8, 8, vstep=0x10001)
    _write_coefficients(device, VCOEF, [[-20, 140, 8, 50, -30]] * 32)
    column = np.zeros((8, 8), dtype=np.uint32)
    column[0:3, :] = pack_pixel(0, 1023, 1023, 1023)
    column[3:, :] = pack_pixel(0, 0, 500, 0)
    _put_source(device, column)
    device.apb_write(START, 1)
    out = _output(device)
    # y = 3: Q = 0x30003, phase 0, rows 2..4; R: (-20 * 1023 + 16) >> 5 < 0 -> 0
    # G on y = 3: -20 * 1023 + (140 + 8) * 500 = 53540, (53540 + 16) >> 5 = 1673, out10 = 1675 >> 2 = 418
    check("vertical negative clamp", ((out[3, 0] >> 20) & 0x3FF) == 0)
    check("vertical value", ((out[3, 0] >> 10) & 0x3FF) == 418)
    # y = 0: rows -1..1 clamp to 0, 0, 1: 128 * 1023 -> 4092 -> 1023
    check("vertical top clamp", ((out[0, 0] >> 20) & 0x3FF) == 1023)

    # vectorized frame against the scalar stripe walk, all features, VTAPS 3 to 5
    for vtaps, hstep, vstep, stripe in ((3, 0x13333, 0x9999, 16), (4, 0xAAAB, 0x1C000, 24),
                                         (5, 0x10000, 0x6000, 32), (3, 0x8000, 0x10000, 8)):
        device = _frame_device(48, 10, 37, 7, ctrl=0x1F, hstep=hstep, vstep=vstep, stripe=stripe, galpha=0xA5)
        device.vtaps = vtaps
        _write_coefficients(device, HCOEF, [[-4 - p % 3, 100 - p, 30 + p, 2 + p % 3] for p in range(32)])
        _write_coefficients(device, VCOEF, [[-6, 110 - p, 20 + p, 4 + p % 5, -p % 4] for p in range(32)])
        for k, table in enumerate((LUT_R, LUT_G, LUT_B)):
            for i in range(256):
                slope = int(rng.integers(-3000, 3000))
                device.apb_write(table + 4 * i, ((slope & 0xFFFF) << 16) | int(rng.integers(0, 65536)))
        for k, value in enumerate((900, -300, 150, 200, 800, -100, -50, 300, 1100)):
            device.apb_write(CSC1_M + 4 * k, value)
            device.apb_write(CSC2_M + 4 * k, (1024 if k in (0, 4, 8) else 0) - value // 8)
        device.apb_write(CSC1_OFF + 4, -40)
        device.apb_write(CSC2_OFF + 8, 25)
        _put_source(device, rng.integers(0, 1 << 32, size=(7, 37), dtype=np.uint64).astype(np.uint32))
        _put_dst(device, rng.integers(0, 1 << 32, size=(10, 48), dtype=np.uint64).astype(np.uint32))
        cfg = FrameConfig.from_registers(device.regs)
        memory = device.mem.copy()
        expected, bins = scalar_frame(cfg, memory, device.tables, vtaps)
        device.apb_write(START, 1)
        out = _output(device)
        same = all(out[y, x] == value for (x, y), value in expected.items())
        check(f"scalar match VTAPS {vtaps} HSTEP {hstep:#x}", same and len(expected) == out.size)
        check(f"scalar histogram VTAPS {vtaps} HSTEP {hstep:#x}", np.array_equal(device.hist_banks, np.array(bins)))

    # geometry of the named passes
    cfg = _frame_device(496, 32, 248, 16, hstep=0x8000, vstep=0x8000, stripe=496)
    geometry = stripes(FrameConfig.from_registers(cfg.regs), VTAPS)
    check("upscale geometry", [(s.cfirst, s.clast, s.cs, s.ce, s.rl) for s in geometry] == [(-1, 249, 0, 247, 15)])
    cfg = _frame_device(240, 26, 300, 20, hstep=0x14000, vstep=0xC000, stripe=96)
    geometry = stripes(FrameConfig.from_registers(cfg.regs), VTAPS)
    check("stripes geometry", [(s.n, s.cfirst, s.clast, s.cs, s.ce, s.rl) for s in geometry] ==
          [(96, -1, 120, 0, 120, 19), (96, 119, 240, 119, 240, 19), (48, 239, 300, 239, 299, 19)])
    check("RL with VTAPS 5", last_source_row(FrameConfig.from_registers(cfg.regs), 5) == 19)
    cfg = _frame_device(240, 8, 300, 40, vstep=0xC000)
    check("RL with VTAPS 3 and 5", [last_source_row(FrameConfig.from_registers(cfg.regs), t) for t in (3, 4, 5)]
          == [6, 7, 7])
    # RL = 14 * 2 + LAST, well inside 64 source rows
    cfg = _frame_device(48, 15, 128, 64, hstep=0x20000, vstep=0x20000, stripe=24)
    geometry = stripes(FrameConfig.from_registers(cfg.regs), VTAPS)
    check("crop geometry", [(s.n, s.cfirst, s.clast, s.cs, s.ce, s.rl) for s in geometry] ==
          [(24, -1, 48, 0, 48, 29), (24, 47, 96, 47, 96, 29)])
    check("unclamped RL with VTAPS 3 to 5",
          [last_source_row(FrameConfig.from_registers(cfg.regs), t) for t in (3, 4, 5)] == [29, 30, 30])
    # x = 37 at HSTEP 0xAAAB: P = 0x18AAB7, P[15:0] = 1010_1010_1011_0111, so phase 0b10101
    check("phase bits P[15:11]", ((37 * 0xAAAB) >> 11) & 31 == 21)

    # START checks
    device = _frame_device(60, 8, 64, 8)
    check("refused width", device.apb_write(START, 1) and device.irq_status == IRQ_REFUSED)
    device = _frame_device(64, 8, 64, 8, hstep=0x10800, stripe=248)
    check("refused scaled stripe", device.apb_write(START, 1))
    device = _frame_device(64, 8, 64, 8, hstep=0x10000, stripe=264)
    check("refused unscaled stripe", device.apb_write(START, 1))
    device = _frame_device(64, 8, 64, 8, hstep=0x10000, vstep=0xFFF)
    check("refused small step", device.apb_write(START, 1))
    # 247 * 0x104AA / 65536 = 251.5
    device = _frame_device(64, 8, 256, 8, hstep=0x104AA, stripe=248)
    _write_coefficients(device, HCOEF, [[0, 128, 0, 0]] * 32)
    check("accepted scaled stripe at 251", not device.apb_write(START, 1) and device.irq_status == IRQ_DONE)

    # histogram banks saturate separately
    device = _frame_device(8, 8, 8, 8, ctrl=CTRL_HIST)
    _put_source(device, np.full((8, 8), pack_pixel(0, 1023, 1023, 1023), dtype=np.uint32))
    device.hist_banks[0, 255] = HIST_MAX - 10
    device.hist_banks[1, 255] = 5
    device.apb_write(START, 1)
    check("histogram saturation per bank", device.hist_read()[255] == HIST_MAX + 37)

    # coefficient staging: low word held until a high-word write
    device = Device()
    device.apb_write(HCOEF + 8 * 3, 0x12345678)
    device.apb_write(HCOEF + 8 * 7 + 4, 0xFFFFABCD)
    check("coefficient staging", device.tables.words["hcoef"][7] == (0x2BCD << 32 | 0x12345678)
          and device.tables.words["hcoef"][3] is None)

    # register fields and read-back
    device = Device()
    for addr in (SRC_BASE, DST_BASE, OUT_BASE, OUT_PITCH, SRC_STRIDE, HSTEP, STRIPE, CSC1_M + 4, 0x04C, START):
        device.apb_write(addr, 0xFFFFFFFF)
    values = [device.apb_read(a) for a in (SRC_BASE, DST_BASE, OUT_BASE, OUT_PITCH, SRC_STRIDE, HSTEP, STRIPE,
                                           CSC1_M + 4, 0x04C, ID, GALPHA, CSC2_M + 16)]
    check("register fields", values == [0xFFFFFFE0, 0xFFFFFFF0, 0xFFFFFF00, 0xFFFF00, 0xFFE0, 0x3FFFF, 0x3FF,
                                        0x3FFF, 0, 0x44505501, 0xFF, 1024])

    width = max(len(name) for name, _ in checks)
    for name, passed in checks:
        print(f"{name:<{width}}  {'pass' if passed else 'FAIL'}")
    failed = sum(1 for _, passed in checks if not passed)
    print(f"selftest: {len(checks) - failed} of {len(checks)} checks pass")
    return failed == 0


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(0 if selftest() else 1)
    print("usage: dpu_model.py --selftest")
    sys.exit(2)
