#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for the top's global-route estimate, fitted to sign-off's extraction.

Each database is given as a pair: the table that scripts/rc_wire_lengths.tcl
writes from the routed database, and sign-off's SPEF of that database
(signoff run signoff/pcu_top.toml --only parasitics). The table is written in
a flow session, for example

    make -C $FLOW_HOME PCU_ROOT=$PWD DESIGN_CONFIG=$PWD/flow/pcu_top/config.mk WORK_HOME=... \\
        RC_ODB=6_final.odb RC_SDC=6_final.sdc RC_LENGTHS=lengths.tsv \\
        run RUN_SCRIPT=$PWD/scripts/rc_wire_lengths.tcl
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

# Kinds of net that get a fit and a line of their own
KINDS = ("clock", "signal")

# A layer with less than this share of the estimated wire keeps its value.
LEAST_SHARE = 0.005

# Header keywords of a SPEF that carry nothing for the fit
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class Failed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    nets = {}
    names = {}
    capacitance_unit = resistance_unit = None
    section = None
    net = None

    def node(token):
        base, colon, pin = token.partition(":")
        return plain(names.get(base, base)) + colon + pin

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                continue
            key = fields[0]
            try:
                if net is None:
                    if key in SPEF_HEADER:
                        section = None
                    elif key == "*C_UNIT" and len(fields) == 3 and fields[2] in CAPACITANCE_UNITS:
                        capacitance_unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2]]
                    elif key == "*R_UNIT" and len(fields) == 3 and fields[2] in RESISTANCE_UNITS:
                        resistance_unit = float(fields[1]) * RESISTANCE_UNITS[fields[2]]
                    elif key in ("*NAME_MAP", "*PORTS"):
                        section = key
                    elif key == "*D_NET" and len(fields) == 3:
                        if capacitance_unit is None or resistance_unit is None:
                            raise Failed(f"{where}: a net comes before *C_UNIT and *R_UNIT")
                        net = {"name": node(fields[1]), "total": float(fields[2]) * capacitance_unit,
                               "capacitance": 0.0, "resistance": 0.0, "line": number}
                        section = None
                    elif section == "*NAME_MAP" and len(fields) == 2 and re.fullmatch(r"\*\d+", key):
                        names[key] = fields[1]
                    elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                        pass
                    else:
                        raise Failed(f"{where}: unparsed line: {line.strip()}")
                    continue

                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    tolerance = 1e-3 * net["total"] + 1e-6
                    if abs(net["capacitance"] - net["total"]) > tolerance:
                        raise Failed(f"{where}: net {net['name']} totals {net['total']:.4f} fF, "
                                     f"its capacitors {net['capacitance']:.4f} fF")
                    nets[net["name"]] = (net["total"], net["resistance"])
                    net = None
                    section = None
                elif section == "*CONN" and key in ("*I", "*P") and len(fields) >= 3:
                    pass
                elif section == "*CAP" and len(fields) in (3, 4) and fields[0].isdigit():
                    net["capacitance"] += float(fields[-1]) * capacitance_unit
                elif section == "*RES" and len(fields) == 4 and fields[0].isdigit():
                    net["resistance"] += float(fields[3]) * resistance_unit
                else:
                    raise Failed(f"{where}: unparsed line in net {net['name']}: {line.strip()}")
            except ValueError:
                raise Failed(f"{where}: unparsed number: {line.strip()}")

    if net is not None:
        raise Failed(f"{path}: ends inside net {net['name']}, which starts on line {net['line']}")
    if not nets:
        raise Failed(f"{path}: holds no net")
    return nets


def read_lengths(path):
    """Layer values in force, unit scales and one row a net from scripts/rc_wire_lengths.tcl."""
    layers = {}
    units = {}
    header = None
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                if fields[0] == "#layer" and len(fields) == 4:
                    layers[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "#units" and len(fields) == 3:
                    units = {"ohm": float(fields[1]), "ff": float(fields[2])}
                elif header is None and fields[0] == "net":
                    header = fields
                elif header is not None and len(fields) == len(header):
                    row = dict(zip(header, fields))
                    row.update({key: float(value) for key, value in row.items() if key not in ("net", "kind")})
                    if row["kind"] not in KINDS:
                        raise Failed(f"{where}: unknown kind {row['kind']}")
                    rows[plain(row["net"])] = row
                else:
                    raise Failed(f"{where}: unparsed line: {line.strip()}")
            except ValueError:
                raise Failed(f"{where}: unparsed number: {line.strip()}")
    if header is None or not rows:
        raise Failed(f"{path}: holds no net")
    routing = [column[len("routed_"):] for column in header if column.startswith("routed_")]
    cuts = [column[len("vias_"):] for column in header if column.startswith("vias_")]
    for layer in routing:
        for prefix in ("guide_", "estimate_"):
            if prefix + layer not in header:
                raise Failed(f"{path}: no column {prefix}{layer}")
    missing = [layer for layer in routing if layer not in layers]
    if missing or not units:
        raise Failed(f"{path}: no layer values for {' '.join(missing) or 'the units'}")
    return {"layers": layers, "units": units, "routing": routing, "cuts": cuts, "rows": rows}


def load(pairs):
    """Rows of every database, joined with the extraction of the same net."""
    routing = cuts = layers = units = None
    joined = []
    for lengths_path, spef_path in pairs:
        table = read_lengths(lengths_path)
        extracted = read_spef(spef_path)
        if routing is None:
            routing, cuts, layers, units = table["routing"], table["cuts"], table["layers"], table["units"]
        elif (table["routing"], table["cuts"], table["layers"]) != (routing, cuts, layers):
            raise Failed(f"{lengths_path}: its layers or layer values differ from {pairs[0][0]}")

        unmatched = [name for name in table["rows"] if name not in extracted]
        unrouted = [name for name in extracted if name not in table["rows"]]
        if unmatched or unrouted:
            raise Failed(f"{lengths_path} and {spef_path} do not hold the same nets: "
                         f"{len(unmatched)} not extracted (such as {unmatched[:3]}), "
                         f"{len(unrouted)} not in the table (such as {unrouted[:3]})")

        # The estimated lengths must rebuild the estimate itself.
        rebuilt = sum(sum(row[f"estimate_{layer}"] * layers[layer][1] for layer in routing)
                      for row in table["rows"].values())
        estimate = sum(row["capacitance"] for row in table["rows"].values())
        if abs(rebuilt - estimate) > 0.01 * estimate:
            raise Failed(f"{lengths_path}: its estimated lengths give {rebuilt:.0f} fF, the estimate {estimate:.0f} fF")

        for name, row in table["rows"].items():
            joined.append((row, extracted[name]))
        print(f"{lengths_path}: {len(table['rows'])} nets, {spef_path}: {len(extracted)} nets")
    return routing, cuts, layers, units, joined


def least_squares(matrix, target):
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        raise Failed("the fit is singular: a layer's length follows another's in every net")
    residual = target - matrix @ solution
    dof = max(1, matrix.shape[0] - matrix.shape[1])
    covariance = numpy.linalg.inv(matrix.T @ matrix) * float(residual @ residual) / dof
    return solution, numpy.sqrt(numpy.diag(covariance))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", nargs=2, action="append", required=True, metavar=("LENGTHS", "SPEF"),
                        help="table from scripts/rc_wire_lengths.tcl and sign-off's SPEF of the same database")
    parser.add_argument("--write", help="Tcl file to write the set_layer_rc lines to")
    args = parser.parse_args()
    try:
        calibrate(args)
    except (Failed, OSError) as error:
        sys.exit(f"rc_calibrate: {error}")


def calibrate(args):
    routing, cuts, layers, units, joined = load(args.database)

    kinds = numpy.array([row["kind"] for row, _ in joined])
    extracted_capacitance = numpy.array([extracted[0] for _, extracted in joined])
    extracted_resistance = numpy.array([extracted[1] for _, extracted in joined])
    estimated = numpy.array([[row[f"estimate_{layer}"] for layer in routing] for row, _ in joined])
    guided = numpy.array([[row[f"guide_{layer}"] for layer in routing] for row, _ in joined])
    routed = numpy.array([[row[f"routed_{layer}"] for layer in routing] for row, _ in joined])
    vias = numpy.array([[row[f"vias_{cut}"] for cut in cuts] for row, _ in joined])
    current_resistance = numpy.array([layers[layer][0] for layer in routing])
    current_capacitance = numpy.array([layers[layer][1] for layer in routing])

    # Capacitance
    # Nets count by their error in fF, so the long nets, which carry the
    # delay, weigh most. The estimate's own lengths are fitted, so that the
    # pin stubs and the guides' detours stay in the estimate's terms.
    fitted = estimated.sum(axis=0) > LEAST_SHARE * estimated.sum()
    capacitance = current_capacitance.copy()
    capacitance_error = numpy.zeros(len(routing))
    values, errors = least_squares(estimated[:, fitted], extracted_capacitance)
    capacitance[fitted], capacitance_error[fitted] = values, errors
    by_kind = {}
    for kind in KINDS:
        chosen = kinds == kind
        by_kind[kind] = numpy.full(len(routing), math.nan)
        try:
            by_kind[kind][fitted], _ = least_squares(estimated[chosen][:, fitted], extracted_capacitance[chosen])
        except Failed:
            pass

    # Resistance
    # Wire resistance is a property of the layer, so it is fitted on the
    # routed lengths, with each cut layer's via resistance fitted beside it.
    routed_fitted = routed.sum(axis=0) > LEAST_SHARE * routed.sum()
    used_cuts = vias.sum(axis=0) > 0
    matrix = numpy.hstack([routed[:, routed_fitted], vias[:, used_cuts]])
    values, errors = least_squares(matrix, extracted_resistance)
    resistance = current_resistance.copy()
    resistance_error = numpy.zeros(len(routing))
    count = int(routed_fitted.sum())
    resistance[routed_fitted], resistance_error[routed_fitted] = values[:count], errors[:count]
    via_resistance = dict(zip([cut for cut, used in zip(cuts, used_cuts) if used], zip(values[count:], errors[count:])))

    if (capacitance[fitted] <= 0).any() or (resistance[routed_fitted] <= 0).any():
        values = ", ".join(f"{layer} {r:.2f} ohm/um {c:.4f} fF/um" for layer, r, c in zip(routing, resistance, capacitance))
        raise Failed(f"a fitted value is not positive: {values}")

    # Report
    print()
    print(f"{'layer':6s} {'routed um':>10s} {'guide um':>10s} {'estimate um':>12s} "
          f"{'ohm/um now':>10s} {'fitted':>14s} {'fF/um now':>10s} {'fitted':>16s} {'clock':>7s} {'signal':>7s}")
    for index, layer in enumerate(routing):
        mark_r = f"{resistance[index]:7.2f} +-{resistance_error[index]:4.2f}" if routed_fitted[index] else "kept"
        mark_c = f"{capacitance[index]:7.4f} +-{capacitance_error[index]:.4f}" if fitted[index] else "kept"
        print(f"{layer:6s} {routed[:, index].sum():10.0f} {guided[:, index].sum():10.0f} {estimated[:, index].sum():12.0f} "
              f"{current_resistance[index]:10.2f} {mark_r:>14s} {current_capacitance[index]:10.4f} {mark_c:>16s} "
              f"{by_kind['clock'][index]:7.4f} {by_kind['signal'][index]:7.4f}")
    print()
    for cut, (value, error) in via_resistance.items():
        print(f"{cut}: {value:.2f} +-{error:.2f} ohm a cut, over {vias[:, cuts.index(cut)].sum():.0f} vias (one of n cuts counts 1/n)")
    print()
    print(f"{'kind':8s} {'nets':>6s} {'extracted fF':>13s} {'estimate now':>13s} {'fitted':>9s}")
    for kind in KINDS:
        chosen = kinds == kind
        now = (estimated[chosen] @ current_capacitance).sum()
        after = (estimated[chosen] @ capacitance).sum()
        total = extracted_capacitance[chosen].sum()
        print(f"{kind:8s} {chosen.sum():6d} {total:13.0f} {now / total:13.3f} {after / total:9.3f}")

    lines = [f"set_layer_rc -layer {layer} -resistance {resistance[index] / units['ohm']:.5E} "
             f"-capacitance {capacitance[index] / units['ff']:.5E}"
             for index, layer in enumerate(routing) if fitted[index] or routed_fitted[index]]
    print()
    print("\n".join(lines))
    if args.write:
        Path(args.write).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
