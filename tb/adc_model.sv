module adc_model
  import bench_pkg::*;
(
  input  logic         clk_sample,
  input  int           fires,             // shots fired so far
  input  int           fire_record,       // record of the last shot fired
  output logic [191:0] sample_data,
  output logic         sample_valid,
  output logic         record_active
);

  logic [191:0] records [MAX_RECORDS * SAMPLES];

  int delay_min = 1;                // sample cycles from firing to sample 0
  int delay_max = 24;
  int silent_record = -1;           // this record's shot sends no samples
  int short_record = -1;            // this record's shot stops early
  int short_length = 0;
  int run_on_max = 0;               // valid samples of noise that may follow a record
  bit stuck_valid = 0;              // sample_valid stays high between records

  int played = 0;
  int record = -1;
  int sample = 0;
  int shots_seen = 0;
  int pending_record = -1;
  int pending_delay = 0;
  int run_on = 0;
  realtime start_time [MAX_RECORDS];
  realtime end_time [MAX_RECORDS];

  initial begin
    sample_data = '0;
    sample_valid = 0;
    record_active = 0;
    foreach (start_time[i]) begin
      start_time[i] = 0;
      end_time[i] = 0;
    end
  end

  task automatic load(input string path, input int count);
    foreach (records[i])
      records[i] = NO_RECORD;
    $readmemh(path, records, 0, count * SAMPLES - 1);
  endtask

  function automatic logic [191:0] noise();
    logic [191:0] value;
    for (int i = 0; i < 6; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // RECORD PLAYBACK
  // The record starts with the first sample after firing and sample_valid is
  // held for all 1,024 samples. Between records the data is noise.
  always @(posedge clk_sample) begin
    if (fires != shots_seen && stuck_valid)
      fail($sformatf("shot fired for record %0d while sample_valid was held high", fire_record));
    if (fires != shots_seen) begin
      if (record_active || run_on > 0 || pending_record >= 0)
        fail($sformatf("shot fired for record %0d while record %0d was still being sent",
                       fire_record, record_active ? record : pending_record));
      shots_seen = fires;
      if (fire_record == silent_record) begin
        note($sformatf("record %0d withheld", fire_record));
        silent_record = -1;
      end else begin
        pending_record = fire_record;
        pending_delay = random_range(delay_min, delay_max);
      end
    end

    if (pending_record >= 0 && pending_record == silent_record) begin
      note($sformatf("record %0d withheld", pending_record));
      pending_record = -1;
      silent_record = -1;
    end

    if (record_active) begin
      sample_valid <= 1;
      sample_data <= records[record * SAMPLES + sample];
      sample++;
      if (sample == SAMPLES || (record == short_record && sample == short_length)) begin
        if (record == short_record)
          short_record = -1;
        record_active = 0;
        end_time[record] = $realtime;
        played++;
        run_on = random_range(0, run_on_max);
      end
    end else if (run_on > 0) begin
      run_on--;
      sample_valid <= 1;
      sample_data <= noise();
    end else if (pending_record >= 0 && pending_delay == 0) begin
      record = pending_record;
      pending_record = -1;
      sample = 1;
      record_active = 1;
      start_time[record] = $realtime;
      sample_valid <= 1;
      sample_data <= records[record * SAMPLES];
    end else begin
      if (pending_record >= 0)
        pending_delay--;
      sample_valid <= stuck_valid;
      sample_data <= noise();
    end
  end

endmodule
