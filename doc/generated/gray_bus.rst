.. Replaced by make doc-tables.

*Not generated yet.* ``make doc-tables`` writes this table (the spread and delay of every Gray-coded bus at
SS, TT and FF, from scripts/checks/gray_bus.py on the sign-off runs) once the rebuilt layouts have their sign-
off runs, and names those runs.
