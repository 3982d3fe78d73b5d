// Scenario file reader
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "model.h"

namespace vcat {

namespace {

struct VerbShape {
    const char *verb;
    int min_args;
    int max_args;
};

const VerbShape verbs[] = {
    {"provision", 0, 16},     {"write", 2, 4},        {"read", 1, 9},         {"check_counters", 0, 0},
    {"check_group", 2, 2},   {"check_members", 1, 1}, {"check_skew", 1, 2},  {"check_latency", 1, 1},
    {"check_cause", 2, 3},   {"fas_errors", 2, 4},   {"jc_errors", 2, 2},    {"vcoh_errors", 2, 2},
    {"bit_errors", 2, 2},    {"fill_extremes", 2, 2}, {"member_off", 1, 1},  {"member_on", 1, 3},
    {"clock_stop", 1, 1},    {"clock_start", 1, 1},  {"grow", 2, 4},         {"shrink", 2, 2},
    {"domain_reset", 2, 2},  {"deprovision", 1, 1},  {"check_resizes", 1, 1}, {"dnu", 2, 2},
    {"mfas_errors", 2, 4},
    {"check_member", 1, 1},
    {"hold_reset", 2, 5},    {"upset", 1, 2},        {"check_member_status", 1, 1}, {"check_peak", 1, 3},
    {"check_cn", 1, 2},      {"check_errors", 0, 0}, {"request", 2, 5},
    {"trace_select", 4, 4}, {"trace_trigger", 1, 4}, {"trace_arm", 0, 2},
    {"trace_stop", 0, 0},    {"trace_force", 0, 0},  {"check_trace", 1, 7},  {"trace_readback", 2, 7},
    {"sdram_stall", 1, 1},   {"check_overruns", 0, 0}, {"client_off", 1, 1},    {"client_on", 1, 1},
    {"measure_start", 0, 0}, {"check_rates", 0, 0},  {"expect_squelch", 1, 1}, {"expect_catch_up", 2, 2},
    {"parity_burst", 3, 4},  {"check_parity", 1, 1}, {"expect_wrap", 0, 0},
    {"client_config", 4, 6}, {"check_client", 1, 1}, {"watch_lanes", 0, 0},
    {"check_live_cn", 2, 2}, {"strict_lanes", 0, 0},
};

bool number(const std::string &text, double &value)
{
    char *end = nullptr;
    if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X'))
        value = double(strtoull(text.c_str(), &end, 16));
    else
        value = strtod(text.c_str(), &end);
    return end && *end == 0 && !text.empty();
}

int side_number(const std::string &text)
{
    if (text == "left" || text == "0")
        return 0;
    if (text == "right" || text == "1")
        return 1;
    return -1;
}

}  // namespace

bool Scenario::parse(const std::string &file, std::string &error)
{
    std::ifstream in(file);
    if (!in) {
        error = "cannot open " + file;
        return false;
    }
    path = file;
    std::stringstream text;
    text << in.rdbuf();
    return parse_text(text.str(), error);
}

bool Scenario::parse_text(const std::string &text, std::string &error)
{
    std::istringstream in(text);
    std::string line;
    int line_number = 0;

    while (std::getline(in, line)) {
        line_number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream words(line);
        std::vector<std::string> tokens;
        std::string token;
        while (words >> token)
            tokens.push_back(token);
        if (tokens.empty())
            continue;

        auto fail = [&](const std::string &why) {
            error = path + ":" + std::to_string(line_number) + ": " + why;
            return false;
        };
        auto value_at = [&](size_t i, double &value) {
            return i < tokens.size() && number(tokens[i], value);
        };
        double value = 0;
        const std::string &key = tokens[0];

        // settings
        if (key == "frame_columns" || key == "seed" || key == "end" || key == "reset" || key == "reform") {
            if (tokens.size() != 2 || !value_at(1, value))
                return fail("expected one number after " + key);
            if (key == "frame_columns") {
                frame_columns = int(value);
                if (frame_columns < 17 || frame_columns > 256)
                    return fail("frame_columns must be 17 to 256");
            } else if (key == "seed") {
                seed = uint64_t(value);
            } else if (key == "end") {
                end_fs = int64_t(value * FS_PER_US);
            } else if (key == "reset") {
                reset_fs = int64_t(value * FS_PER_US);
            } else {
                reform_fs = int64_t(value * FS_PER_US);
            }
            continue;
        }

        if (key == "side") {
            int side = tokens.size() == 4 ? side_number(tokens[1]) : -1;
            if (side < 0 || tokens[2] != "ppm" || !value_at(3, value))
                return fail("expected: side left|right ppm N");
            if (value < -100 || value > 100)
                return fail("side ppm must be within 100");
            side_ppm[side] = value;
            continue;
        }

        if (key == "group") {
            if (!value_at(1, value) || value < 0 || value >= GROUPS)
                return fail("bad group number");
            GroupSpec &group = groups[int(value)];
            group.used = true;
            for (size_t i = 2; i < tokens.size(); i++) {
                const std::string &word = tokens[i];
                if (word == "ppm" && value_at(i + 1, group.ppm))
                    i++;
                else if (word == "rate" && value_at(i + 1, group.rate_mbps))
                    i++;
                else if (word == "cn" && value_at(i + 1, group.cn_per_frame))
                    i++;
                else if (word == "cn_phase" && value_at(i + 1, group.cn_phase))
                    i++;
                else if (word == "fixed")
                    group.lcas = false;
                else if (word == "lcas")
                    group.lcas = true;
                else if (word == "gid" && i + 1 < tokens.size()) {
                    const std::string &mode = tokens[++i];
                    group.gid_mode = mode == "random" ? 0 : mode == "ones" ? 1 : mode == "zeros" ? 2 : -1;
                    if (group.gid_mode < 0)
                        return fail("gid must be random, ones or zeros");
                } else if (word == "mfi" && value_at(i + 1, value)) {
                    group.mfi_start = int(value) & 0xFFFF;
                    i++;
                } else if (word == "no_data")
                    group.expect_no_data = true;
                else if (word == "swing" && value_at(i + 1, value)) {
                    group.swing = int(value);
                    i++;
                }
                else
                    return fail("unknown group field " + word);
            }
            if (group.ppm < -100 || group.ppm > 100)
                return fail("group ppm must be within 100");
            if (group.cn_per_frame >= 0 && group.rate_mbps > 0)
                return fail("a group takes either rate or cn");
            if (group.cn_phase >= 1)
                return fail("cn_phase must be below 1");
            continue;
        }

        if (key == "member") {
            if (!value_at(1, value) || value < 0 || value >= MEMBERS)
                return fail("bad member number");
            MemberSpec &member = members[int(value)];
            member.used = true;
            for (size_t i = 2; i < tokens.size(); i++) {
                const std::string &word = tokens[i];
                if (word == "group" && value_at(i + 1, value) && value >= 0 && value < GROUPS) {
                    member.group = int(value);
                    i++;
                } else if (word == "sq" && value_at(i + 1, value)) {
                    member.sq = int(value);
                    i++;
                } else if (word == "delay" && value_at(i + 1, value)) {
                    member.delay = int64_t(value);
                    i++;
                } else if (word == "offset" && value_at(i + 1, value)) {
                    member.bit_offset = int(value) & 7;
                    i++;
                } else if (word == "idle")
                    member.idle = true;
                else if (word == "unprovisioned")
                    member.provision = false;
                else
                    return fail("unknown member field " + word);
            }
            if (member.group < 0)
                return fail("member needs a group");
            continue;
        }

        if (key == "client") {
            if (!value_at(1, value) || value < 0 || value >= GROUPS)
                return fail("bad client number");
            ClientSpec &client = clients[int(value)];
            client.used = true;
            for (size_t i = 2; i < tokens.size(); i++) {
                if (tokens[i] == "lanes" && value_at(i + 1, value)) {
                    client.lanes = int(value);
                    i++;
                } else if (tokens[i] == "first" && value_at(i + 1, value)) {
                    client.first = int(value);
                    i++;
                } else if (tokens[i] == "unconfigured") {
                    client.configured = false;
                } else
                    return fail("unknown client field " + tokens[i]);
            }
            if (client.configured &&
                (client.lanes < 1 || client.lanes > 16 || client.first < 0 || client.first + client.lanes > 16))
                return fail("client lanes out of range");
            if (!client.configured)
                client.lanes = 0;
            continue;
        }

        if (key == "at") {
            if (tokens.size() < 3 || !value_at(1, value))
                return fail("expected: at TIME_US COMMAND ...");
            Command command;
            command.time = int64_t(value * FS_PER_US);
            command.verb = tokens[2];
            command.args.assign(tokens.begin() + 3, tokens.end());
            command.line = line_number;
            bool known = false;
            for (const VerbShape &shape : verbs) {
                if (command.verb == shape.verb) {
                    known = true;
                    int count = int(command.args.size());
                    if (count < shape.min_args || count > shape.max_args)
                        return fail("wrong number of arguments for " + command.verb);
                }
            }
            if (!known)
                return fail("unknown command " + command.verb);
            if (!commands.empty() && command.time < commands.back().time)
                return fail("commands must be in time order");
            commands.push_back(command);
            continue;
        }

        return fail("unknown keyword " + key);
    }

    for (int i = 0; i < MEMBERS; i++) {
        if (members[i].used && !groups[members[i].group].used) {
            error = path + ": member " + std::to_string(i) + " is in an undeclared group";
            return false;
        }
    }
    return true;
}

}  // namespace vcat
