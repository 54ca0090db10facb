read_db $::env(DATABASE)
set_thread_count $::env(THREADS)
drt::check_drc -output_file $::env(REPORT)
