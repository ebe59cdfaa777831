#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_models.py
# Kit MOSFET cards lifted out of their device subcircuits
# ------------------------------------------------------------------
import re, sys, os

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
FPR = f"{PDK}/sky130A/libs.ref/sky130_fd_pr/spice"

def devices(corner):
    return {
        "sky130_fd_pr__nfet_01v8": f"{FPR}/sky130_fd_pr__nfet_01v8__{corner}.pm3.spice",
        "sky130_fd_pr__pfet_01v8": f"{FPR}/sky130_fd_pr__pfet_01v8__{corner}.pm3.spice",
        "sky130_fd_pr__special_nfet_latch": f"{FPR}/sky130_fd_pr__special_nfet_latch.pm3.spice",
        "sky130_fd_pr__special_pfet_latch": f"{FPR}/sky130_fd_pr__special_pfet_latch.pm3.spice",
    }

def extract(name, path):
    """Return (model text, instance parameter defaults) of subckt `name`."""
    lines = open(path).read().split("\n")
    i = next(k for k, l in enumerate(lines) if re.match(rf"\.subckt\s+{name}\s", l))
    defaults, models, mline, k = {}, [], None, i + 1
    while not lines[k].lower().startswith(".ends"):
        l = lines[k]
        if l.lower().startswith(".param"):
            defaults.update(dict(re.findall(r"(\w+)\s*=\s*([^\s]+)", l[6:])))
        elif l.lower().startswith("m"):
            mline = l
        elif l.lower().startswith(".model"):
            card = [l]
            k += 1
            while k < len(lines) and (lines[k].startswith("+") or lines[k].startswith("*")):
                if lines[k].startswith("+"):
                    card.append(lines[k])
                k += 1
            models.append("\n".join(card))
            continue
        k += 1
    passed = re.findall(r"(\w+)\s*=\s*\{(\w+)\}", mline)
    model_base = mline.split()[5]
    text = "\n".join(models)
    text = text.replace(model_base + ".", name + "__gm.")
    text = text.replace("sqrt(l*w*mult)", "1.0")
    left = set(re.findall(r"\{[^}]*\b(l|w|mult|nf)\b[^}]*\}", text))
    if left:
        raise SystemExit(f"{name}: expression still uses {left}")
    return text, [(p, defaults.get(v, "0")) for p, v in passed if p not in ("l", "w")]

corner, netlist_in, netlist_out, models_out = sys.argv[1:5]
extra = {}
with open(models_out, "w") as g:
    g.write(f"* kit MOSFET model cards, corner {corner}, hoisted to top level\n")
    for name, path in devices(corner).items():
        text, params = extract(name, path)
        extra[name] = " ".join(f"{p}={v}" for p, v in params)
        g.write(text + "\n")
extra["sky130_fd_pr__special_nfet_01v8"] = extra["sky130_fd_pr__nfet_01v8"]
target = {k: k + "__gm" for k in extra}
target["sky130_fd_pr__special_nfet_01v8"] = "sky130_fd_pr__nfet_01v8__gm"

count = 0
with open(netlist_in) as f, open(netlist_out, "w") as g:
    for line in f:
        t = line.split()
        if t and t[0][0] in "Xx" and len(t) > 5 and t[5] in target:
            p = dict((k.lower(), v) for k, v in (x.split("=") for x in t[6:]))
            mult = p.pop("m", "1")
            inst = f"M{t[0][1:]} {' '.join(t[1:5])} {target[t[5]]} l={p.pop('l')} w={p.pop('w')} m={mult} {extra[t[5]]}"
            if p:
                raise SystemExit(f"unexpected parameters {p} on {line}")
            g.write(inst + "\n")
            count += 1
        else:
            g.write(line)
print(f"{count} transistors rewritten")
