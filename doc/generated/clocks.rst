.. Replaced by make doc-tables.

*Not generated yet.* ``make doc-tables`` writes this table (the clock insertion and skew of each level and
through the hierarchy, from the sign-off runs, the flow's clock reports and flat timing) once the rebuilt
layouts have their sign-off runs, and names those runs.
