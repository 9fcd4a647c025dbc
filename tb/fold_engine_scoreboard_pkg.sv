// ----------------------------------------------------------------
// fold_engine_scoreboard_pkg.sv: model alternatives and register-port windows
// ----------------------------------------------------------------

package fold_engine_scoreboard_pkg;

  import fold_engine_model_pkg::*;

  // How an access ended, as seen by the host
  typedef enum int {
    CLOSE_NORMAL,
    CLOSE_BEFORE_RESET,
    CLOSE_AFTER_RESET,
    CLOSE_ABANDONED
  } close_t;

  localparam int MAX_ALTERNATIVES = 32;
  localparam int ABANDON_EDGES    = 12;

  // The exact cycle at which the sample domain performs an access is free, so a write is
  // tracked over its window: each boundary and each reset inside the window splits the model
  // into "done before" and "not yet". Register reads and profile beats then drop the
  // alternatives that the engine contradicts.
  class fold_engine_scoreboard;

    fold_engine_model alternatives[$];
    int               epoch;
    bit               access_open;
    bit               access_write;
    bit [15:0]        access_address;
    bit [31:0]        access_data;
    int               access_open_epoch;
    int               abandon_countdown;
    string            errors[$];
    int               most_alternatives;
    int               reads_checked;
    int               beats_checked;

    function new();
      fold_engine_model first = new();
      alternatives.push_back(first);
      epoch             = 0;
      access_open       = 1'b0;
      abandon_countdown = 0;
      most_alternatives = 1;
      reads_checked     = 0;
      beats_checked     = 0;
    endfunction

    function fold_engine_model primary();
      return alternatives[0];
    endfunction

    function void keep_snapshots(bit enable);
      foreach (alternatives[i])
        alternatives[i].snapshots = enable;
    endfunction

    function bit busy();
      return access_open;
    endfunction

    // ----------------------------------------------------------------
    // Alternatives
    // ----------------------------------------------------------------
    function void adopt_spawned(fold_engine_model model, ref fold_engine_model list[$]);
      while (model.spawned.size() > 0)
        list.push_back(model.spawned.pop_front());
    endfunction

    function void take_bench_errors();
      foreach (alternatives[i])
        while (alternatives[i].bench_errors.size() > 0)
          errors.push_back({"testbench: ", alternatives[i].bench_errors.pop_front()});
    endfunction

    // Split every alternative that has not yet done the open write
    function void split_write();
      fold_engine_model added[$];
      foreach (alternatives[i])
        if (!alternatives[i].access_done) begin
          fold_engine_model done;
          done                   = alternatives[i].copy();
          done.access_done       = 1'b1;
          done.access_done_epoch = epoch;
          done.write(access_address, access_data);
          added.push_back(done);
          adopt_spawned(done, added);
        end
      foreach (added[i])
        alternatives.push_back(added[i]);
      limit();
    endfunction

    function void merge();
      fold_engine_model kept[$];
      foreach (alternatives[i]) begin
        bit duplicate;
        duplicate = 1'b0;
        foreach (kept[j])
          if (!duplicate && kept[j].same(alternatives[i]))
            duplicate = 1'b1;
        if (!duplicate)
          kept.push_back(alternatives[i]);
      end
      alternatives = kept;
    endfunction

    function void limit();
      if (alternatives.size() > most_alternatives)
        most_alternatives = alternatives.size();
      if (alternatives.size() > MAX_ALTERNATIVES) begin
        merge();
        if (alternatives.size() > MAX_ALTERNATIVES) begin
          errors.push_back($sformatf("testbench: %0d model alternatives open", alternatives.size()));
          alternatives = alternatives[0:MAX_ALTERNATIVES - 1];
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // Sample domain
    // ----------------------------------------------------------------
    function void reset_fall();
      if (access_open && access_write)
        split_write();
      epoch++;
      foreach (alternatives[i])
        alternatives[i].sample_domain_reset();
      begin
        fold_engine_model added[$];
        foreach (alternatives[i])
          adopt_spawned(alternatives[i], added);
        foreach (added[i])
          alternatives.push_back(added[i]);
        limit();
      end
      if (abandon_countdown > 0)
        abandon_countdown = ABANDON_EDGES;
    endfunction

    function void clock(bit accepting, sample_t sample);
      if (accepting) begin
        if (access_open && access_write && sample.valid && sample.spectrum && sample.boundary)
          split_write();
        foreach (alternatives[i])
          alternatives[i].clock(sample);
      end
      if (access_open && !access_write)
        record_read(accepting);
      if (abandon_countdown > 0 && accepting) begin
        abandon_countdown--;
        if (abandon_countdown == 0)
          finish_abandoned_write();
      end
      take_bench_errors();
    endfunction

    // Returns 1 when some alternative expected this beat
    function bit profile_beat(bit [63:0] data, bit last);
      fold_engine_model kept[$];
      string            first_error;
      beats_checked++;
      foreach (alternatives[i]) begin
        string mismatch;
        mismatch = alternatives[i].profile_beat(data, last);
        if (mismatch == "")
          kept.push_back(alternatives[i]);
        else if (i == 0)
          first_error = mismatch;
      end
      if (kept.size() == 0) begin
        errors.push_back({"profile: ", first_error});
        return 1'b0;
      end
      alternatives = kept;
      return 1'b1;
    endfunction

    // ----------------------------------------------------------------
    // Register port
    // ----------------------------------------------------------------
    function void record_read(bit allowed);
      foreach (alternatives[i]) begin
        bit [31:0] value;
        bit [31:0] care;
        alternatives[i].read(access_address, value, care);
        alternatives[i].read_value.push_back(value);
        alternatives[i].read_care.push_back(care);
        alternatives[i].read_epoch.push_back(epoch);
        alternatives[i].read_allowed.push_back(allowed);
      end
    endfunction

    function void open_access(bit write, bit [15:0] address, bit [31:0] data, bit accepting);
      if (busy())
        errors.push_back("testbench: access opened while another is open");
      access_open       = 1'b1;
      access_write      = write;
      access_address    = address;
      access_data       = data;
      access_open_epoch = epoch;
      foreach (alternatives[i]) begin
        alternatives[i].access_done = 1'b0;
        alternatives[i].read_value.delete();
        alternatives[i].read_care.delete();
        alternatives[i].read_epoch.delete();
        alternatives[i].read_allowed.delete();
      end
      if (!write)
        record_read(accepting);
    endfunction

    function void close_access(close_t kind, bit [31:0] read_data);
      fold_engine_model kept[$];
      if (!access_open) begin
        errors.push_back("testbench: access closed twice");
        return;
      end
      if (kind != CLOSE_NORMAL && epoch == access_open_epoch && kind != CLOSE_ABANDONED)
        errors.push_back("testbench: reset outcome without a reset in the window");
      if (epoch > access_open_epoch + 1)
        errors.push_back("testbench: more than one sample-domain reset inside one access");
      if (access_write) begin
        if (kind == CLOSE_ABANDONED) begin
          abandon_countdown = ABANDON_EDGES;
          return;
        end
        foreach (alternatives[i]) begin
          fold_engine_model model;
          model = alternatives[i];
          if (kind == CLOSE_BEFORE_RESET) begin
            if (model.access_done && model.access_done_epoch < epoch)
              kept.push_back(model);
          end else begin
            if (kind == CLOSE_AFTER_RESET && model.access_done && model.access_done_epoch < epoch)
              continue;
            if (!model.access_done) begin
              model.write(access_address, access_data);
              model.access_done       = 1'b1;
              model.access_done_epoch = epoch;
              adopt_spawned(model, kept);
            end
            kept.push_back(model);
          end
        end
        if (kept.size() == 0)
          errors.push_back($sformatf("register port: write %h to %h has no outcome that the reset allows",
                                     access_data, access_address));
        else
          alternatives = kept;
      end else if (kind != CLOSE_ABANDONED) begin
        string expected;
        expected = "";
        reads_checked++;
        foreach (alternatives[i]) begin
          fold_engine_model model;
          bit               matched;
          model   = alternatives[i];
          matched = 1'b0;
          foreach (model.read_value[j]) begin
            bit allowed;
            allowed = model.read_allowed[j];
            if (kind == CLOSE_BEFORE_RESET)
              allowed = allowed && model.read_epoch[j] < epoch;
            if (kind == CLOSE_AFTER_RESET)
              allowed = allowed && model.read_epoch[j] == epoch;
            if (allowed && ((model.read_value[j] ^ read_data) & model.read_care[j]) == 0)
              matched = 1'b1;
            if (allowed && i == 0 && expected.len() < 160)
              expected = {expected, $sformatf(" %h/%h", model.read_value[j], model.read_care[j])};
          end
          if (matched)
            kept.push_back(model);
        end
        if (kept.size() == 0)
          errors.push_back($sformatf("register read %h: seen %h, expected (value/care) %s", access_address,
                                     read_data, expected));
        else
          alternatives = kept;
      end
      access_open = 1'b0;
      foreach (alternatives[i]) begin
        alternatives[i].read_value.delete();
        alternatives[i].read_care.delete();
        alternatives[i].read_epoch.delete();
        alternatives[i].read_allowed.delete();
      end
      merge();
      limit();
    endfunction

    // An abandoned write is done once or not at all
    function void finish_abandoned_write();
      split_write();
      access_open = 1'b0;
      foreach (alternatives[i])
        alternatives[i].access_done = 1'b0;
      merge();
      limit();
    endfunction

  endclass

endpackage
