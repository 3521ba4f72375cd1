u_core.u_run_control.no_such_cell
