"""Fit the wire resistance and capacitance of the routed block by layer.

Run as `openroad -python scripts/wire_rc_fit.py` (target `wire-rc` of the
Makefile), with
  WIRE_RC_ODB   routed database (the detailed routing stage)
  WIRE_RC_SPEF  its slow-corner SPEF written by flow/extract.tcl
  WIRE_RC_RUN   name of the run that made the database
  WIRE_RC_OUT   Tcl file to write (flow/wire_rc.tcl)

Each signal net of 20 um or more of routed wire gives one row: its routed
length on each metal layer and its via count, read from the database's
wires, against its total capacitance and its summed resistance from the
SPEF. Least squares give the capacitance and resistance per um of each
layer and per via. The file written sets them as the layers' RC for the
flow's global-route estimate, and the mean of the nets over 300 um
(capacitance and resistance per um of routed wire, vias included) as the
signal wire RC of the placement estimate. Capacitances stay at the slow
corner's scale, where setup is judged.

The script stops when a layer that carries over 2% of the wire gets a
capacitance or resistance of zero or less, or fewer than 1,000 nets are
read.
"""
import os
import sys

import numpy as np
import odb

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4']


def routed_length(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = {}
    vias = 0
    last = None
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = (decoder.getPoint() if op == odb.dbWireDecoder.POINT
                     else decoder.getPoint_ext())[:2]
            if last is not None:
                step = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
                lengths[layer] = lengths.get(layer, 0.0) + step
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer().getName()
    return lengths, vias


def read_spef(path):
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                parts = line.split()
                current = names.get(parts[1], parts[1]).replace('\\', '')
                nets[current] = [float(parts[2]), 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN', '*END')):
                section = None
            elif section == 'res':
                parts = line.split()
                if len(parts) != 4:
                    sys.exit('wire_rc_fit: unparsed resistor line: ' + line.strip())
                nets[current][1] += float(parts[3])
    return nets


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ['WIRE_RC_ODB'])
    block = db.getChip().getBlock()
    spef = read_spef(os.environ['WIRE_RC_SPEF'])

    rows = []
    for net in block.getNets():
        if net.getSigType() != 'SIGNAL' or net.getName() not in spef:
            continue
        routed = routed_length(net)
        if routed is None:
            continue
        lengths, vias = routed
        total = sum(lengths.values())
        if total < 20.0:
            continue
        cap_ff = spef[net.getName()][0] * 1000.0
        res_ohm = spef[net.getName()][1]
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [vias, total, cap_ff, res_ohm])
    if len(rows) < 1000:
        sys.exit('wire_rc_fit: only %d routed nets read' % len(rows))

    table = np.array(rows)
    x = table[:, :5]
    total = table[:, 5]
    cap = table[:, 6]
    res = table[:, 7]
    cap_fit = np.linalg.lstsq(x, cap, rcond=None)[0]
    res_fit = np.linalg.lstsq(x, res, rcond=None)[0]
    share = x[:, :4].sum(axis=0) / total.sum()
    for i, layer in enumerate(LAYERS):
        if share[i] > 0.02 and (cap_fit[i] <= 0 or res_fit[i] <= 0):
            sys.exit('wire_rc_fit: %s fitted to %.4f fF/um, %.3f ohm/um' % (layer, cap_fit[i], res_fit[i]))
    if res_fit[4] <= 0:
        sys.exit('wire_rc_fit: via resistance fitted to %.3f ohm' % res_fit[4])
    long_nets = total > 300.0
    signal_cap = cap[long_nets].sum() / total[long_nets].sum()
    signal_res = res[long_nets].sum() / total[long_nets].sum()

    lines = [
        '# ' + '=' * 76,
        '# wire_rc.tcl    Wire RC of the flow\'s estimates, fitted to the routed block',
        '# ' + '=' * 76,
        '',
        '# Generated by scripts/wire_rc_fit.py (make wire-rc) from the routed',
        '# database of run %s and its slow-corner extraction; do not edit.' % os.environ['WIRE_RC_RUN'],
        '# %d signal nets, %.0f um of routed wire.' % (len(rows), total.sum()),
        '# Units: kohm/um and pF/um; capacitance at the slow corner\'s scale.',
        '',
    ]
    for i, layer in enumerate(LAYERS):
        lines.append('# %-7s %5.1f%% of the wire' % (layer, 100.0 * share[i]))
        lines.append('set_layer_rc -layer %s -resistance %.5E -capacitance %.5E' % (
            layer, res_fit[i] / 1000.0, cap_fit[i] / 1000.0))
    lines.append('# %.2f ohm and %.3f fF per via, %.1f vias per net' % (
        res_fit[4], cap_fit[4], x[:, 4].mean()))
    for via in VIAS:
        lines.append('set_layer_rc -via %s -resistance %.5E' % (via, res_fit[4] / 1000.0))
    lines.append('# Placement estimate: %d nets over 300 um, vias included' % long_nets.sum())
    lines.append('set_wire_rc -signal -resistance %.5E -capacitance %.5E' % (
        signal_res / 1000.0, signal_cap / 1000.0))
    with open(os.environ['WIRE_RC_OUT'], 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


main()
