set build_dir build/eco2
