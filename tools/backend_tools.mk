# the layout tool's own commands, which the scripts in flow/ reach through plain procedures
export LAYOUT_HOOKS = tools/layout_hooks.tcl
