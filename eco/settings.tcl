# Flow settings for the functional ECO: the same as the flow's, with its own results folder
set build_dir build/eco1
