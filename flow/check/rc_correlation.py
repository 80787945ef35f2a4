import re
import sys

import numpy

layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_def_lengths(path):
    lengths = {}
    units = 1000.0
    in_nets = False
    name = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lengths[name] = numpy.zeros(len(layers) + 1)
            if name is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", text)
            if not match or match.group(1) not in layers:
                continue
            layer = layers.index(match.group(1))
            previous = None
            for token in re.findall(r"\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)|\S+", match.group(2)):
                if token.startswith("("):
                    x, y = token.strip("() ").split()[:2]
                    if previous is not None:
                        x = previous[0] if x == "*" else float(x)
                        y = previous[1] if y == "*" else float(y)
                        lengths[name][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    else:
                        x, y = float(x), float(y)
                    previous = (x, y)
                    continue
                via = re.match(r"VIA(\d)(\d)", token)
                if via:
                    lengths[name][len(layers)] += 1
                    low, high = int(via.group(1)) - 1, int(via.group(2)) - 1
                    layer = high if layer == low else low
    return lengths


def read_spef(path):
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    cap_scale = 1.0
    res_scale = 1.0
    names = {}
    nets = {}
    name = None
    resistance = 0.0
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                cap_scale = float(line.split()[1]) * scale[line.split()[2]]
            if line.startswith("*R_UNIT"):
                res_scale = float(line.split()[1]) * scale[line.split()[2]]
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and re.match(r"\*\d+\s", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1].replace("\\", ""))
                nets[name] = [float(parts[2]) * cap_scale, 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                name = None
                continue
            if section == "res" and name is not None:
                parts = line.split()
                if len(parts) >= 4:
                    nets[name][1] += float(parts[3]) * res_scale
    return nets


def read_slack(path):
    slack = {}
    with open(path) as file:
        for line in file:
            parts = line.split()
            if len(parts) >= 4 and parts[-1] in ("(MET)", "(VIOLATED)"):
                slack[parts[0]] = float(parts[-2])
    return slack


def compare_slack(kind, estimate_path, extracted_path):
    estimate = read_slack(estimate_path)
    extracted = read_slack(extracted_path)
    common = sorted(name for name in estimate if name in extracted)
    if len(common) < 100:
        print(f"FAIL rc correlation: only {len(common)} {kind} endpoints in both reports")
        sys.exit(1)
    shift = numpy.array([extracted[name] - estimate[name] for name in common])
    print(f"{kind} slack, extracted less estimated, over {len(common)} endpoints (ps):")
    print(f"  min {shift.min():.1f}  1% {numpy.percentile(shift, 1):.1f}  median {numpy.median(shift):.1f}"
          f"  99% {numpy.percentile(shift, 99):.1f}  max {shift.max():.1f}")
    worst = sorted(common, key=lambda name: extracted[name])[:5]
    for name in worst:
        print(f"  {name}: {estimate[name]:.1f} -> {extracted[name]:.1f}")


def main():
    folder = sys.argv[1]
    def_path = f"{folder}/routed.def"
    # the estimate is written once for each corner, with the same wires
    estimate_path = f"{folder}/estimate_slow.spef"
    extracted_path = f"{folder}/extracted.spef"
    lengths = read_def_lengths(def_path)
    estimate = read_spef(estimate_path)
    extracted = read_spef(extracted_path)
    common = [name for name in extracted if name in estimate and name in lengths and lengths[name][:len(layers)].sum() > 1.0]
    if len(common) < 1000:
        print(f"FAIL rc correlation: only {len(common)} nets found in all three files")
        sys.exit(1)

    matrix = numpy.array([lengths[name] for name in common])
    capacitance = numpy.array([extracted[name][0] for name in common])
    resistance = numpy.array([extracted[name][1] for name in common])
    used = [index for index in range(len(layers) + 1) if matrix[:, index].sum() > 100.0]
    per_cap, *_ = numpy.linalg.lstsq(matrix[:, used], capacitance, rcond=None)
    per_res, *_ = numpy.linalg.lstsq(matrix[:, used], resistance, rcond=None)
    print(f"nets compared: {len(common)}")
    print("per layer, fitted from the routed lengths (cap fF/um, res ohm/um; via: per cut)")
    for column, index in enumerate(used):
        label = layers[index] if index < len(layers) else "via"
        print(f"  {label:4s} length {matrix[:, index].sum():12.0f} um  cap {per_cap[column]:.4f}  res {per_res[column]:.4f}")

    estimate_cap = sum(estimate[name][0] for name in common)
    estimate_res = sum(estimate[name][1] for name in common)
    print(f"total cap: estimate {estimate_cap:.0f}, extracted {capacitance.sum():.0f}, ratio {capacitance.sum() / estimate_cap:.3f}")
    print(f"total res: estimate {estimate_res:.0f}, extracted {resistance.sum():.0f}, ratio {resistance.sum() / estimate_res:.3f}")

    compare_slack("setup", f"{folder}/setup_estimate.txt", f"{folder}/setup_extract.txt")
    compare_slack("hold", f"{folder}/hold_estimate.txt", f"{folder}/hold_extract.txt")


main()
