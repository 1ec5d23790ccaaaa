# hand-off views
# the view sessions run on a thread count of their own, which no stage of the flow reads,
# so they can run beside other work without writing a new layout
VIEW_THREADS := 4
VIEW_SCRIPT = $(LAYOUT_EXE) -no_init -threads $(VIEW_THREADS) -exit
