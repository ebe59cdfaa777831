#!/usr/bin/env python3
# ------------------------------------------------------------------
# measure_hold.py
# dout0 hold after each clk0 rising edge
# ------------------------------------------------------------------
import sys, re
import numpy as np

def read_raw(path):
    data = open(path, "rb").read()
    idx = data.find(b"Binary:\n")
    header = data[:idx].decode()
    nvar = int(re.search(r"No. Variables:\s*(\d+)", header).group(1))
    npts = int(re.search(r"No. Points:\s*(\d+)", header).group(1))
    names = []
    vs = header.split("Variables:\n")[1].strip().split("\n")
    for l in vs[:nvar]:
        names.append(l.split()[1].lower())
    arr = np.frombuffer(data[idx + 8: idx + 8 + 8 * nvar * npts], dtype=np.float64).reshape(npts, nvar)
    return {n: arr[:, i] for i, n in enumerate(names)}

def cross(t, v, level, start, direction=None):
    i0 = np.searchsorted(t, start)
    s = np.sign(v[i0:] - level)
    for j in range(1, len(s)):
        if s[j] != s[j - 1] and s[j] != 0:
            if direction == "rise" and s[j] < 0: continue
            if direction == "fall" and s[j] > 0: continue
            k = i0 + j
            return t[k - 1] + (level - v[k - 1]) * (t[k] - t[k - 1]) / (v[k] - v[k - 1])
    return None

raw, vdd, t0, period, nedges = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]) * 1e-9, float(sys.argv[4]) * 1e-9, int(sys.argv[5])
d = read_raw(raw)
t = d["time"]
def key(n):
    base = n.replace("xsram.xbank0.", "").replace("xsram.", "")
    for cand in (n, base):
        for k in (f"v({cand})", cand):
            if k in d:
                return d[k]
    return None
bits = [int(x) for x in sys.argv[6].split(",")] if len(sys.argv) > 6 else range(32)
douts = {b: key(f"dout0_{b}") for b in bits}
out = []
for e in range(1, nedges):
    te = cross(t, key("clk0"), vdd / 2, t0 + e * period - 0.5e-9, "rise")
    if te is None:
        break
    line = [f"edge E{e} clk0 50% at {te*1e9:.4f} ns"]
    ev = {}
    for n, lab, dr in [("xsram.s_en0", "s_en0 fall", "fall"), ("xsram.p_en_bar0", "p_en_bar0 fall", "fall"),
                       ("xsram.wl_en0", "wl_en0 fall", "fall"), ("xsram.clk_buf0", "clk_buf0 rise", "rise"), ("xsram.rbl_wl0", "rbl_wl0 fall", "fall"),
                       ("xsram.xbank0.sel0_0", "sel0_0 change", None), ("xsram.xbank0.sel0_1", "sel0_1 change", None),
                       ("xsram.xbank0.sel0_2", "sel0_2 change", None), ("xsram.xbank0.sel0_3", "sel0_3 change", None)]:
        v = key(n)
        if v is None:
            continue
        c = cross(t, v, vdd / 2, te, dr)
        if c is not None and c - te < period / 2:
            line.append(f"  {lab:16s} {1e9*(c-te):8.4f} ns after clk0")
    first10 = first50 = None
    for b, v in douts.items():
        if v is None:
            continue
        v0 = np.interp(te, t, v)
        hi = v0 > vdd / 2
        lvl10 = 0.9 * vdd if hi else 0.1 * vdd
        c10 = cross(t, v, lvl10, te)
        c50 = cross(t, v, vdd / 2, te)
        lim = te + period
        if c10 is not None and c10 < lim and (first10 is None or c10 < first10[0]):
            first10 = (c10, b, int(hi))
        if c50 is not None and c50 < lim and (first50 is None or c50 < first50[0]):
            first50 = (c50, b, int(hi))
    if first10:
        line.append(f"  dout0 first 10%/90% departure {1e9*(first10[0]-te):8.4f} ns (bit {first10[1]}, was {first10[2]})")
    else:
        line.append(f"  dout0 no 10%/90% departure up to end of run ({1e9*(min(t[-1], te + period) - te):.3f} ns after clk0)")
    if first50:
        line.append(f"  dout0 first 50% crossing      {1e9*(first50[0]-te):8.4f} ns (bit {first50[1]}, was {first50[2]})")
    word_before = sum((int(np.interp(te, t, v) > vdd / 2) << b) for b, v in douts.items() if v is not None)
    line.append(f"  dout0 word at edge 0x{word_before:08X}")
    out.append("\n".join(line))
tend = t[-1]
word = sum((int(v[-1] > vdd / 2) << b) for b, v in douts.items() if v is not None)
out.append(f"dout0 word at end ({tend*1e9:.3f} ns) 0x{word:08X}")
print("\n".join(out))
