Runs
====

This folder keeps a record of each layout and sign-off run of the adm block that decided something, failed ones
included. ``runs.csv`` gives every run a row with the stage it reached and its timing, routing and area figures, and
each ``.rst`` file tells you the cause, the fix and the figures before and after for one run. Figures that rest on the
register files' typical-only timing views are estimates.
