// Rates, fill and squelch of the long runs, from counters that the testbench samples
#include <algorithm>
#include <cmath>
#include <cstdio>

#include "model.h"
#include "policy.h"

namespace vcat {

namespace {

std::string us(int64_t fs)
{
    char text[32];
    snprintf(text, sizeof text, "%.2f us", double(fs) / FS_PER_US);
    return text;
}

std::string format(const char *pattern, double a, double b = 0, double c = 0, double d = 0, double e = 0)
{
    char text[256];
    snprintf(text, sizeof text, pattern, a, b, c, d, e);
    return text;
}

constexpr int64_t NO_LOW = 1 << 20;

}  // namespace

bool Model::execute_measure(const Command &command)
{
    const int64_t now = command.time;
    if (command.verb == "measure_start") {
        MeasureWindow window;
        window.line = command.line;
        window.from_fs = now;
        for (int g = 0; g < GROUPS; g++) {
            window.fill_low[g] = window.latency_low[g] = NO_LOW;
            window.fill_high[g] = window.latency_high[g] = -1;
        }
        windows.push_back(window);
        return true;
    }
    if (command.verb == "check_rates") {
        MeasureWindow *open = nullptr;
        for (MeasureWindow &window : windows)
            if (window.line >= 0)
                open = &window;
        if (!open) {
            report.add("rates (line " + std::to_string(command.line) + ")", false, "no measure_start before it");
            return true;
        }
        check_rates(*open, now, command.line);
        open->line = -1;
        return true;
    }
    if (command.verb == "expect_squelch") {
        int group = int(strtol(command.args[0].c_str(), nullptr, 0));
        if (group < 0 || group >= GROUPS || !scenario.clients[group].used) {
            report.add("expect_squelch (line " + std::to_string(command.line) + ")", false, "no such client");
            return true;
        }
        SquelchWatch watch;
        watch.group = group;
        watch.from_fs = now;
        watch.line = command.line;
        squelch_watches.push_back(watch);
        return true;
    }
    if (command.verb == "expect_wrap") {
        if (trace_setup.armed_fs < 0) {
            report.add("expect_wrap (line " + std::to_string(command.line) + ")", false, "no trace_arm before it");
            return true;
        }
        WrapWatch watch;
        watch.setup = trace_setup;
        watch.line = command.line;
        wrap_watches.push_back(watch);
        return true;
    }
    if (command.verb == "expect_catch_up") {
        CatchUpWatch watch;
        watch.group = int(strtol(command.args[0].c_str(), nullptr, 0));
        watch.bytes = strtoll(command.args[1].c_str(), nullptr, 0);
        watch.from_fs = now;
        watch.line = command.line;
        if (watch.group < 0 || watch.group >= GROUPS || !scenario.groups[watch.group].used) {
            report.add("expect_catch_up (line " + std::to_string(command.line) + ")", false, "no such group");
            return true;
        }
        watch.return_fs = held_return_fs(watch.group, now);
        catch_up_watches.push_back(watch);
        return true;
    }
    return false;
}

// A sample is complete with its last kind. Windows open at the first complete sample at or after
// their start, and their lowest and highest values cover the samples after it.
void Model::measure(int kind, int index, int64_t value, int64_t now)
{
    advance(now);
    if (kind < 0 || kind >= MEASURE_KINDS || index < 0 || index >= MEMBERS)
        return;
    sample.value[kind][index] = value;
    if (kind != MEASURE_SDRAM_BUSY)
        return;
    sample.time_fs = now;
    for (int g = 0; g < GROUPS; g++)
        sample.client_bytes[g] = clients[g].data_bytes;
    samples_seen++;

    // first sample with each channel wrapped, once its arm has been answered
    for (WrapWatch &watch : wrap_watches) {
        if (trace_setup.armed_fs == watch.setup.armed_fs) {
            watch.setup.arm_issued_fs = trace_setup.arm_issued_fs;
            watch.setup.arm_answered_fs = trace_setup.arm_answered_fs;
        }
        if (watch.setup.arm_answered_fs < 0 || now <= watch.setup.arm_answered_fs)
            continue;
        for (int c = 0; c < 4; c++) {
            if (watch.setup.member[c] >= 0 && watch.wrapped_fs[c] < 0 && sample.value[MEASURE_TRACE_WRAPPED][c]) {
                watch.wrapped_fs[c] = now;
                watch.before_fs[c] = watch.last_sample_fs;
            }
        }
        watch.last_sample_fs = now;
    }

    // first sample with the reader closed up
    for (CatchUpWatch &watch : catch_up_watches) {
        const int64_t high = sample.value[MEASURE_LATENCY_HIGH][watch.group];
        if (watch.caught_fs >= 0 || now < watch.from_fs || high < 0)
            continue;
        watch.highest = std::max(watch.highest, high);
        if (high <= watch.bytes)
            watch.caught_fs = now;
    }

    for (MeasureWindow &window : windows) {
        if (window.line < 0 || now < window.from_fs)
            continue;
        if (!window.started) {
            window.started = true;
            window.first = sample;
            continue;
        }
        window.samples++;
        for (int g = 0; g < GROUPS; g++) {
            window.fill_low[g] = std::min(window.fill_low[g], sample.value[MEASURE_FILL_LOW][g]);
            window.fill_high[g] = std::max(window.fill_high[g], sample.value[MEASURE_FILL_HIGH][g]);
            window.fill[g].push_back({now, int(sample.value[MEASURE_FILL][g])});
            if (sample.value[MEASURE_LATENCY_HIGH][g] >= 0) {
                window.latency_samples[g]++;
                window.latency_low[g] = std::min(window.latency_low[g], sample.value[MEASURE_LATENCY_LOW][g]);
                window.latency_high[g] = std::max(window.latency_high[g], sample.value[MEASURE_LATENCY_HIGH][g]);
            }
        }
    }
}

void Model::check_rates(MeasureWindow &window, int64_t now, int line)
{
    const std::string where = " (line " + std::to_string(line) + ")";
    const MeasureSample &first = window.first;
    const MeasureSample &last = sample;
    if (!window.started || window.samples < 100 || last.time_fs <= first.time_fs) {
        report.add("rates" + where, false,
                   std::to_string(window.samples) + " samples since " + us(window.from_fs) +
                       (samples_seen ? "" : ", the testbench sends none (build with TB_MEASURE)"));
        return;
    }
    const double seconds = double(last.time_fs - first.time_fs) * 1e-15;
    auto delta = [&](int kind, int index) { return last.value[kind][index] - first.value[kind][index]; };
    auto slack = [](double expected) { return policy::count_slack_bytes + expected * policy::count_slack_ppm * 1e-6; };
    report.add("measurement window" + where, true,
               "from " + us(first.time_fs) + " to " + us(last.time_fs) + ", " + std::to_string(window.samples) +
                   " samples");

    // core clock
    const double cycles = double(delta(MEASURE_CORE_CYCLES, 0));
    const double core_hz = cycles / seconds;
    report.add("core clock" + where, cycles > 0, format("%.4f MHz", core_hz * 1e-6));
    if (cycles <= 0)
        return;

    // members
    double take_highest = 0;
    for (int i = 0; i < MEMBERS; i++) {
        if (!scenario.members[i].used)
            continue;
        const std::string name = "member " + std::to_string(i);
        const int side = i / LANES_PER_SIDE;
        const int group = scenario.members[i].group;
        const double lane_rate = 1e15 / double(byte_time(side));
        const double lane = double(delta(MEASURE_LANE_BYTES, i));
        const double lane_expected = lane_rate * seconds;
        report.add(name + " lane byte rate" + where, std::fabs(lane - lane_expected) <= slack(lane_expected),
                   format("%.5f MB/s, expected %.5f MB/s (%+.2f ppm)", lane / seconds * 1e-6, lane_rate * 1e-6,
                          (lane / lane_expected - 1) * 1e6));
        take_highest = std::max(take_highest, lane / cycles);
        if (group < 0 || !scenario.groups[group].used)
            continue;
        const double frame_rate = frame_bytes * 1e15 / double(groups[group].period_fs);
        const double frame = double(delta(MEASURE_FRAME_BYTES, i));
        const double frame_expected = frame_rate * seconds;
        report.add(name + " member byte rate" + where,
                   std::fabs(frame - frame_expected) <= slack(frame_expected) + 2,
                   format("%.5f MB/s of frame bytes, expected %.5f MB/s (%+.2f ppm)", frame / seconds * 1e-6,
                          frame_rate * 1e-6, (frame / frame_expected - 1) * 1e6));
    }
    report.add("core cycles taking a lane byte" + where, take_highest <= policy::core_take_limit,
               format("%.3f%% at most, limit %.2f%%", take_highest * 100, policy::core_take_limit * 100));

    // readers, latency, clients and their FIFOs
    for (int g = 0; g < GROUPS; g++) {
        if (!scenario.groups[g].used || scenario.groups[g].expect_no_data)
            continue;
        const std::string name = "group " + std::to_string(g);
        const double frame_rate = frame_bytes * 1e15 / double(groups[g].period_fs);
        const double reads = double(delta(MEASURE_READS, g));
        const double expected = frame_rate * seconds;
        report.add(name + " reader occupancy" + where,
                   std::fabs(reads - expected) <= policy::read_slack_bytes + slack(expected),
                   format("%.3f%% of core cycles, expected %.3f%% from the member byte rate (%.0f reads, %+.0f)",
                          reads / cycles * 100, expected / cycles * 100, reads, reads - expected));

        const bool latency_ok = window.latency_samples[g] > 0 &&
                                window.latency_low[g] >= policy::group_latency_low &&
                                window.latency_high[g] <= policy::group_latency_high;
        report.add(name + " GROUP_LATENCY throughout" + where, latency_ok,
                   window.latency_samples[g] == 0
                       ? std::string("the reader never ran")
                       : format("%.0f to %.0f bytes (%.2f to %.2f us at 45 MB/s), limit %.0f bytes",
                                double(window.latency_low[g]), double(window.latency_high[g]),
                                double(window.latency_low[g]) / 45.0, double(window.latency_high[g]) / 45.0,
                                double(policy::group_latency_high)));

        if (!scenario.clients[g].used)
            continue;
        const std::string client = "client " + std::to_string(g);
        const double source_rate = scenario.groups[g].rate_mbps * 1e6;
        const double out = double(last.client_bytes[g] - first.client_bytes[g]);
        const double out_expected = source_rate * seconds;
        const double out_slack = source_rate * double(policy::output_slack_fs) * 1e-15;
        report.add(client + " output rate" + where, std::fabs(out - out_expected) <= out_slack,
                   format("%.4f MB/s, source %.4f MB/s (%+.1f ppm, limit %.0f ppm)", out / seconds * 1e-6,
                          source_rate * 1e-6, (out / out_expected - 1) * 1e6, out_slack / out_expected * 1e6));

        const auto &fill = window.fill[g];
        double head = 0, tail = 0;
        int heads = 0, tails = 0;
        for (const auto &point : fill) {
            if (point.first < first.time_fs + policy::fill_mean_fs) {
                head += point.second;
                heads++;
            }
            if (point.first > last.time_fs - policy::fill_mean_fs) {
                tail += point.second;
                tails++;
            }
        }
        head /= std::max(heads, 1);
        tail /= std::max(tails, 1);
        report.add(client + " FIFO fill within its bounds" + where,
                   window.fill_low[g] >= policy::fill_lowest && window.fill_high[g] <= policy::fill_highest,
                   format("%.0f to %.0f entries, bounds %.0f to %.0f", double(window.fill_low[g]),
                          double(window.fill_high[g]), policy::fill_lowest, policy::fill_highest));
        report.add(client + " FIFO fill drift" + where,
                   heads > 0 && tails > 0 && std::fabs(tail - head) <= policy::fill_drift_entries,
                   format("mean %.1f entries in the first ms, %.1f in the last, limit %.0f apart", head, tail,
                          policy::fill_drift_entries));
    }

    // SDRAM, when a capture was armed before the window
    if (trace_setup.armed_fs < 0 || trace_setup.armed_fs > window.from_fs)
        return;
    const double sdram_cycles = double(delta(MEASURE_SDRAM_CYCLES, 0));
    const double data = double(delta(MEASURE_SDRAM_DATA, 0));
    const double writes = double(delta(MEASURE_SDRAM_WRITES, 0));
    const double reads = double(delta(MEASURE_SDRAM_READS, 0));
    const double busy = double(delta(MEASURE_SDRAM_BUSY, 0));
    double captured = 0;
    for (int c = 0; c < 4; c++)
        if (trace_setup.member[c] >= 0)
            captured += double(delta(MEASURE_LANE_BYTES, trace_setup.member[c]));
    report.add("SDRAM capture rate" + where, std::fabs(4 * writes - captured) <= policy::capture_slack_bytes,
               format("%.3f MB/s written, the selected lanes sent %.3f MB/s (%+.0f bytes)",
                      4 * writes / seconds * 1e-6, captured / seconds * 1e-6, 4 * writes - captured));
    report.add("SDRAM readback rate" + where, reads > 0, format("%.3f MB/s read", 4 * reads / seconds * 1e-6));
    report.add("SDRAM cycles with a data word, each counted once" + where, data == writes + reads && data > 0,
               format("%.0f cycles with data, %.0f write and %.0f read words, %.2f%% of all cycles", data, writes,
                      reads, data / std::max(sdram_cycles, 1.0) * 100));
    report.add("SDRAM efficiency" + where, busy > 0 && data / busy >= policy::sdram_efficiency_least,
               format("%.2f%% of the %.2f%% busy cycles carry a data word, least %.0f%%",
                      busy > 0 ? data / busy * 100 : 0, busy / std::max(sdram_cycles, 1.0) * 100,
                      policy::sdram_efficiency_least * 100));
}

void Model::squelch_column(int client, int kind, int fault, int64_t now)
{
    for (SquelchWatch &watch : squelch_watches) {
        if (watch.group != client || watch.marker_fs >= 0 || now < watch.from_fs)
            continue;
        if (kind == 1)
            watch.last_data_fs = now;
        else if (kind == 2 && fault)
            watch.marker_fs = now;
    }
}

int Model::take_preset(int64_t now)
{
    if (trace_setup.preset <= 0 || trace_setup.preset_taken || now < trace_setup.armed_fs)
        return 0;
    trace_setup.preset_taken = true;
    for (TraceCheck &check : trace_checks)
        if (check.setup.armed_fs == trace_setup.armed_fs)
            check.setup.preset_taken = true;
    return int(trace_ring_words - trace_setup.preset);
}

void Model::finish_measure()
{
    for (const MeasureWindow &window : windows)
        if (window.line >= 0)
            report.add("rates (line " + std::to_string(window.line) + ")", false, "no check_rates after it");
    for (const SquelchWatch &watch : squelch_watches) {
        int64_t stopped = std::max<int64_t>(watch.last_data_fs - watch.from_fs, 0);
        bool passed = watch.marker_fs >= 0 && stopped <= policy::squelch_limit_fs;
        report.add("client " + std::to_string(watch.group) + " squelched after the loss at " + us(watch.from_fs) +
                       " (line " + std::to_string(watch.line) + ")",
                   passed,
                   watch.marker_fs < 0 ? std::string("no fault marker")
                                       : "last data " + us(stopped) + " after it, fault marker after " +
                                             us(watch.marker_fs - watch.from_fs) + ", limit " +
                                             us(policy::squelch_limit_fs));
    }
    for (const CatchUpWatch &watch : catch_up_watches) {
        const std::string name = "group " + std::to_string(watch.group) + " catch-up (line " +
                                 std::to_string(watch.line) + ")";
        if (watch.return_fs < 0) {
            report.add(name, false, "no member held out at " + us(watch.from_fs));
            continue;
        }
        const std::string stated = "the stated return time " + us(watch.return_fs);
        if (watch.caught_fs < 0) {
            report.add(name, false,
                       samples_seen ? format("GROUP_LATENCY never at or below %.0f bytes, %.0f at most, ", double(watch.bytes),
                                             double(watch.highest)) + stated
                                    : std::string("the testbench sends no samples (build with TB_MEASURE)"));
            continue;
        }
        report.add(name, watch.caught_fs <= watch.return_fs,
                   format("GROUP_LATENCY at or below %.0f bytes from ", double(watch.bytes)) + us(watch.caught_fs) +
                       ", " + us(watch.caught_fs - watch.from_fs) + " after " + us(watch.from_fs) + ", " + stated +
                       format(" (%+.2f us)", double(watch.caught_fs - watch.return_fs) / FS_PER_US));
    }
    // The wrap cannot come before the ring's words were sent after the arm was issued, nor later
    // than that after its response plus the FIFO time of the side and a sample.
    for (const WrapWatch &watch : wrap_watches) {
        const TraceSetup &setup = watch.setup;
        const int64_t words = setup.preset > 0 ? setup.preset : trace_ring_words;
        for (int c = 0; c < 4; c++) {
            if (setup.member[c] < 0)
                continue;
            const std::string name = "trace channel " + std::to_string(c) + " wrap (line " + std::to_string(watch.line) + ")";
            if (!samples_seen || setup.arm_answered_fs < 0 || watch.wrapped_fs[c] < 0) {
                report.add(name, false,
                           !samples_seen                ? std::string("the testbench sends no samples (build with TB_MEASURE)")
                           : setup.arm_answered_fs < 0 ? std::string("the arm was never answered")
                                                       : "never wrapped, the last sample at " + us(watch.last_sample_fs));
                continue;
            }
            const int side = setup.member[c] / LANES_PER_SIDE;
            const int64_t expected = words * 4 * byte_time(side);
            const int64_t low = setup.arm_issued_fs + expected;
            const int64_t high = setup.arm_answered_fs + expected + capture_backlog_fs(setup, c) + policy::US;
            const bool inside = watch.wrapped_fs[c] >= low && watch.before_fs[c] < high;
            report.add(name, inside,
                       format("first sample with the wrap at %.3f ms, %.4f ms after the arm (its write issued at %.3f us, "
                              "answered %.2f us later), expected %.4f ms for ",
                              double(watch.wrapped_fs[c]) * 1e-12, double(watch.wrapped_fs[c] - setup.arm_issued_fs) * 1e-12,
                              double(setup.arm_issued_fs) / FS_PER_US,
                              double(setup.arm_answered_fs - setup.arm_issued_fs) / FS_PER_US,
                              double(expected) * 1e-12) +
                           std::to_string(words) + format(" words at %.5f MB/s, allowed from %.4f to %.4f ms",
                                                          1e9 / double(byte_time(side)),
                                                          double(low - setup.arm_issued_fs) * 1e-12,
                                                          double(high - setup.arm_issued_fs) * 1e-12));
        }
    }

    if (trace_setup.preset > 0 && !trace_setup.preset_taken)
        report.add("trace ring preset", false, "the testbench never took it");
}

}  // namespace vcat
