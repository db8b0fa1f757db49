.. Replaced by make doc-tables.

*Not generated yet.* ``make doc-tables`` writes this table (the scan chains of each level, from the flow's
stitching report) once the rebuilt layouts have their sign-off runs, and names those runs.
