# Crossings between clk and rec_clk, all inside the record unit

# Gray pointers
set write_gray [get_cells {u_record.u_write.write_gray*}]
set write_gray_sync [get_pins {u_record.u_read.g_write_gray*.u_write_gray_sync.stage1*/D}]
set read_gray [get_cells {u_record.u_read.read_gray*}]
set read_gray_sync [get_pins {u_record.u_write.g_read_gray*.u_read_gray_sync.stage1*/D}]

# One bit of a Gray pointer changes per step, so a bound of one clk period
# keeps the skew between its bits below one step.
set_max_delay 9.7 -ignore_clock_latency -from $write_gray -to $write_gray_sync
# no hold check into the write pointer's synchronizers
set_false_path -hold -from $write_gray -to $write_gray_sync
# the read pointer, as the write pointer
set_max_delay 9.7 -ignore_clock_latency -from $read_gray -to $read_gray_sync
# no hold check into the read pointer's synchronizers
set_false_path -hold -from $read_gray -to $read_gray_sync

# flush handshake after rst_n
set flush_request [get_cells {u_record.u_write.flush_request*}]
set flush_request_sync [get_pins {u_record.u_read.u_flush_request_sync.stage1*/D}]
set flush_ack [get_cells {u_record.u_read.flush_ack*}]
set flush_ack_sync [get_pins {u_record.u_write.u_flush_ack_sync.stage1*/D}]

# The flush request is a level that holds until it is answered.
set_max_delay 9.7 -ignore_clock_latency -from $flush_request -to $flush_request_sync
# no hold check into the flush request's synchronizer
set_false_path -hold -from $flush_request -to $flush_request_sync
# The answer is a level that holds while the request does.
set_max_delay 9.7 -ignore_clock_latency -from $flush_ack -to $flush_ack_sync
# no hold check into the answer's synchronizer
set_false_path -hold -from $flush_ack -to $flush_ack_sync

# rec_clk side running, for the clk side to drop records while it is in reset
set read_running [get_cells {u_record.u_read.read_running*}]
set read_running_sync [get_pins {u_record.u_write.u_rec_status_sync.stage1*/D}]

# The status is a level that changes only when rec_rst_n is asserted or released.
set_max_delay 9.7 -ignore_clock_latency -from $read_running -to $read_running_sync
# no hold check into the status synchronizer
set_false_path -hold -from $read_running -to $read_running_sync

# FIFO words
set fifo_words [get_cells {u_record.u_write.g_word*.fifo_word*}]
set word_readers [get_pins {u_record.u_read.rec_data*/D u_record.u_read.rec_last*/D u_record.u_read.skipped*/D}]

# The rec_clk side reads a word only once the synchronized write pointer has
# passed it, two rec_clk edges or more after the word was written.
set_max_delay 9.7 -ignore_clock_latency -from $fifo_words -to $word_readers
# no hold check on the FIFO words
set_false_path -hold -from $fifo_words -to $word_readers
