===========
Potenza-PSS
===========

Potenza-PSS is a 5G NR PSS correlator bank of eight lanes and a spine, built in ASAP7 at 1.125 GHz.

- `Specification <spec.html>`_, with the floorplan, clocking and power
- `Interfaces <interface.html>`_, the ports and registers as seen from outside
- `Plan design review <design_review.html>`_
- `Integration notes <integration.html>`_
