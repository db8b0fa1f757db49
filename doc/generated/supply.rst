.. Replaced by make doc-tables.

*Not generated yet.* ``make doc-tables`` writes this table (the supply pins and the static IR drop of each
level with the bump feed points, from the sign-off runs) once the rebuilt layouts have their sign-off runs,
and names those runs.
