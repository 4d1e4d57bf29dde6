# Fits per-layer wire RC to a routed run's extraction; generated flow/set_rc.tcl.
#
#   RC_ODB=build/flow/results/asap7/ssu/base/6_final.odb \
#   RC_SPEF=build/signoff/eco-parasitics/parasitics/SS.spef \
#   RC_RUN=r13 RC_OUT=build/rc/fit \
#   openroad -python -no_splash -exit scripts/rc_fit.py
#
# Every routed signal net gives one row: its routed centre-line length on each
# metal layer and its via count on each cut layer from the odb wires, and its
# total capacitance (ground plus coupling) and the sum of its resistors from
# the SPEF. Capacitance and resistance per um are then fitted by least squares
# with the cut resistances held at the values sign-off sets.

import math
import os
import sys

import numpy
import odb

odb_path = os.environ["RC_ODB"]
spef_path = os.environ["RC_SPEF"]
run = os.environ["RC_RUN"]
out_dir = os.environ["RC_OUT"]
target = os.environ.get("RC_TCL", "flow/set_rc.tcl")
for path in (odb_path, spef_path):
    if not os.path.isfile(path):
        sys.exit(f"rc_fit: {path} is missing")
os.makedirs(out_dir, exist_ok=True)

metals = [f"M{i}" for i in range(1, 10)]
cuts = [f"V{i}" for i in range(1, 9)]

# Sign-off's cut resistances in ohms
cut_ohms = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2, "V8": 6.3}

# Platform estimate (kohm/um, fF/um), for the comparison only
platform = {
    "M1": (7.04175e-02, 1e-10), "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01), "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01), "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}

# M8 and M9 carry no signal wires, so they keep the sheet values of layer_rc.tcl
upper_ohms = {"M8": 8.4e-3, "M9": 8.9e-3}


def plain(name):
    return name.replace("\\", "")


# Routed lengths and vias
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
D = odb.dbWireDecoder
rows = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = dict.fromkeys(metals, 0)
    vias = dict.fromkeys(cuts, 0)
    points = {}
    layer = None
    here = None
    decoder = D()
    decoder.begin(wire)
    op = decoder.next()
    while op != D.END_DECODE:
        if op in (D.PATH, D.VWIRE):
            layer = decoder.getLayer().getName()
            here = None
        elif op in (D.JUNCTION, D.SHORT):
            layer = decoder.getLayer().getName()
            here = points.get(decoder.getJunctionValue())
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()[:2]
            if here is not None:
                length[layer] += abs(point[0] - here[0]) + abs(point[1] - here[1])
            here = (point[0], point[1])
            points[decoder.getJunctionId()] = here
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getVia() if op == D.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            vias["V" + bottom[1:]] += 1
            layer = top if layer == bottom else bottom
            points[decoder.getJunctionId()] = here
        op = decoder.next()
    rows[plain(net.getName())] = ([length[m] / dbu for m in metals],
                                  [vias[v] for v in cuts])
print(f"rc_fit: {len(rows)} routed signal nets in {odb_path}")

# Total capacitance and resistor sum per net
names = {}
spef_cap = {}
spef_res = {}
with open(spef_path) as spef:
    section = None
    net = None
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            _, key, cap = line.split()
            net = plain(names.get(key, key))
            spef_cap[net] = float(cap) * 1000.0
            spef_res[net] = 0.0
            section = None
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*END"):
            section = None
            net = None
            continue
        if line.startswith("*CONN") or line.startswith("*CAP"):
            section = "other"
            continue
        if section == "map" and line[:2] == "*" + line[1:2] and line[1:2].isdigit():
            key, name = line.split(maxsplit=1)
            names[key] = name.strip()
        elif section == "res":
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"rc_fit: unparsed resistor line in {net}: {line.strip()}")
            spef_res[net] += float(fields[3])
if not spef_cap:
    sys.exit(f"rc_fit: no *D_NET in {spef_path}")

common = sorted(set(rows) & set(spef_cap))
missing = len(rows) - len(common)
print(f"rc_fit: {len(spef_cap)} nets in the SPEF, {len(common)} matched, {missing} routed nets not in it")
if len(common) < 0.9 * len(rows):
    sys.exit("rc_fit: fewer than 90% of the routed nets matched the SPEF by name")

lengths = numpy.array([rows[n][0] for n in common])
via_counts = numpy.array([rows[n][1] for n in common], dtype=float)
cap = numpy.array([spef_cap[n] for n in common])
res = numpy.array([spef_res[n] for n in common])
total = lengths.sum(axis=1)

with open(os.path.join(out_dir, "nets.csv"), "w") as table:
    table.write("net," + ",".join(metals) + "," + ",".join(cuts) + ",cap_ff,res_ohm\n")
    for i, n in enumerate(common):
        table.write(n + "," + ",".join(f"{x:.3f}" for x in lengths[i]) + ","
                    + ",".join(str(int(v)) for v in via_counts[i])
                    + f",{cap[i]:.4f},{res[i]:.3f}\n")

# Least squares on the layers that carry signal wire
fitted = [j for j, m in enumerate(metals) if lengths[:, j].sum() > 100.0]
A = lengths[:, fitted]
via_res = via_counts @ numpy.array([cut_ohms[v] for v in cuts])
c_fit, *_ = numpy.linalg.lstsq(A, cap, rcond=None)
r_fit, *_ = numpy.linalg.lstsq(A, res - via_res, rcond=None)
if (c_fit <= 0).any() or (r_fit <= 0).any():
    print("rc_fit: fitted values", dict(zip([metals[j] for j in fitted], zip(r_fit, c_fit))))
    sys.exit("rc_fit: a fitted value is not positive")

cap_model = A @ c_fit
res_model = A @ r_fit + via_res


def residuals(label, model, measured, unit, keep):
    error = model[keep] - measured[keep]
    relative = error / numpy.maximum(measured[keep], 1e-9)
    return (f"{label:<22} {keep.sum():>7} nets  rms {math.sqrt((error ** 2).mean()):8.3f} {unit}"
            f"  rms rel {100 * math.sqrt((relative ** 2).mean()):6.2f}%"
            f"  mean rel {100 * relative.mean():+6.2f}%"
            f"  p95 |rel| {100 * numpy.percentile(abs(relative), 95):6.2f}%")


report = [f"Fit of {len(common)} routed signal nets of run {run}",
          f"  layout {odb_path}", f"  parasitics {spef_path}", "",
          "layer  length_um      r_ohm/um  platform   ratio    c_fF/um  platform   ratio"]
layer_len = lengths.sum(axis=0)
values = {}
for k, j in enumerate(fitted):
    m = metals[j]
    r_k = r_fit[k] / 1000.0
    values[m] = (r_k, c_fit[k])
    r_p, c_p = platform[m]
    report.append(f"{m:<5} {layer_len[j]:10.0f}   {r_fit[k]:9.2f} {1000 * r_p:9.2f} {r_k / r_p:7.3f}"
                  f"   {c_fit[k]:8.4f} {c_p:9.4f} {c_fit[k] / c_p if c_p > 1e-6 else float('nan'):7.3f}")
report.append("")
for label, keep in (("all nets", total > 0), ("nets over 20 um", total > 20),
                    ("nets over 100 um", total > 100)):
    report.append(residuals("capacitance, " + label, cap_model, cap, "fF", keep))
    report.append(residuals("resistance, " + label, res_model, res, "ohm", keep))

# Signal estimate weighted by the routed length on each layer
weights = numpy.array([layer_len[j] for j in fitted])
signal_r = float(weights @ numpy.array([values[metals[j]][0] for j in fitted]) / weights.sum())
signal_c = float(weights @ numpy.array([values[metals[j]][1] for j in fitted]) / weights.sum())
report.append("")
report.append(f"signal wire (length weighted): {1000 * signal_r:.2f} ohm/um, {signal_c:.4f} fF/um")
text = "\n".join(report)
print(text)
with open(os.path.join(out_dir, "fit.txt"), "w") as summary:
    summary.write(text + "\n")

# Estimate for the flow
lines = [f"# Generated by scripts/rc_fit.py from run {run}: routed lengths and vias of",
         f"# {len(common)} signal nets in 6_final.odb fitted to sign-off's SS extraction",
         "# (total capacitance, resistor sum less the cuts). Resistance in kohm/um,",
         "# capacitance in fF/um, vias in kohm per cut.",
         ""]
lines.append("# Wire estimate, fitted")
for m in metals:
    if m in values:
        r_k, c_k = values[m]
        lines.append(f"set_layer_rc -layer {m} -resistance {r_k:.5E} -capacitance {c_k:.5E}")
    elif m in upper_ohms:
        lines.append(f"set_layer_rc -layer {m} -resistance {upper_ohms[m]:.5E}")
    elif m in platform:
        lines.append(f"# No signal wire on {m} in run {run}, so it keeps the platform values.")
        r_p, c_p = platform[m]
        lines.append(f"set_layer_rc -layer {m} -resistance {r_p:.5E} -capacitance {c_p:.5E}")
    else:
        sys.exit(f"rc_fit: no signal wire on {m} to fit")
lines.append("")
lines.append("# Cut resistances as sign-off sets them")
for v in cuts:
    lines.append(f"set_layer_rc -via {v} -resistance {cut_ohms[v] / 1000.0:.5E}")
lines.append("")
lines.append("# Signal wire weighted by routed length per layer, clock wire on M5")
lines.append(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}")
lines.append("set_wire_rc -clock -layer M5")
with open(target, "w") as tcl:
    tcl.write("\n".join(lines) + "\n")
print(f"rc_fit: wrote {target}")
