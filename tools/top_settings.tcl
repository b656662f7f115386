# Settings of the layout tool for the top, sourced ahead of the clock tree;
# the tool keeps them in the database for every later stage.
#
# The tool's repair buffers nets into and over hardened blocks against
# crosstalk: switching neighbours on the long wires over the slices, which it
# takes to need sharper edges. No limit of the specification asks for it, and
# sign-off times the layout without coupling, so these cures are turned off.
# On the recovery layouts they put 4,105 buffers on 3,992 nets at the global
# route step alone (RSZ-9972, RSZ-0038).
set_signoff_parts -noise_cures 0
