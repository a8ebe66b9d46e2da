#!/usr/bin/env python3
"""The ECO's buffering plan as an aligned text table for the run record."""
import sys

with open(sys.argv[1]) as handle:
    header = handle.readline().split()
    rows = [dict(zip(header, line.split())) for line in handle if line.strip()]

print(f"{'net':16} {'driver':12} {'cell':10} {'loads':>5} {'routed um':>9} {'wire fF':>7} {'worst ps':>8} "
      f"{'far loads':30} {'repeater':20} {'cell':8} {'plan x, y um':>14} {'at x, y um':>14} {'far um':>6} {'far fF':>6}")
for row in rows:
    far = ", ".join(pin.split("/")[0] + ":" + pin.split("/")[1] for pin in row["far_loads"].split(","))
    print(f"{row['net']:16} {row['driver']:12} {row['driver_cell'].split('_')[0]:10} {row['loads']:>5} "
          f"{float(row['routed_um']):9.1f} {float(row['wire_ff']):7.1f} {float(row['worst_ps']):8.1f} "
          f"{far:30} {row['repeater']:20} {row['cell'].split('_')[0]:8} "
          f"{float(row['x']):6.1f}, {float(row['y']):6.1f} "
          f"{float(row['placed_x']):6.1f}, {float(row['placed_y']):6.1f} {float(row['far_um']):6.1f} {float(row['far_ff']):6.1f}")
