.. Replaced by make doc-tables.

*Not generated yet.* ``make doc-tables`` writes this table (the pins of each level by edge and layer, from the
final DEF) once the rebuilt layouts have their sign-off runs, and names those runs.
