run_stop
