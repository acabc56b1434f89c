"""Net capacitance of two SPEF files compared, for the window's nets and the rest.

Usage: spef_compare.py ESTIMATE.spef ROUTED.spef [NET ...]
"""
import statistics
import sys


def net_caps(path):
    names = {}
    caps = {}
    unit = 1.0
    with open(path) as spef:
        section = None
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                _, key, cap = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(cap) * unit
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if not caps:
        raise SystemExit(f"no D_NET in {path}")
    return caps


estimate = net_caps(sys.argv[1])
routed = net_caps(sys.argv[2])
common = sorted(set(estimate) & set(routed))
print(f"nets: {len(estimate)} estimated, {len(routed)} routed, {len(common)} in both")
for label, match in (("window", lambda n: n.startswith("u_asm/u_win/")), ("rest", lambda n: not n.startswith("u_asm/u_win/"))):
    nets = [n for n in common if match(n) and estimate[n] > 0]
    total_estimate = sum(estimate[n] for n in nets)
    total_routed = sum(routed[n] for n in nets)
    ratios = sorted(routed[n] / estimate[n] for n in nets)
    quartiles = statistics.quantiles(ratios, n=20)
    print(f"{label}: {len(nets)} nets, estimate {total_estimate:.1f} pF, routed {total_routed:.1f} pF "
          f"(x{total_routed / total_estimate:.3f}); routed/estimate per net 5% {quartiles[0]:.2f}, "
          f"median {statistics.median(ratios):.2f}, 95% {quartiles[-1]:.2f}")
for name in sys.argv[3:]:
    if name not in common:
        raise SystemExit(f"net {name} missing")
    print(f"net {name}: estimate {estimate[name] * 1e3:.1f} fF, routed {routed[name] * 1e3:.1f} fF")
